// Behavioural model of the fakeregfile_128x64 macro, with the pins of its Liberty and LEF views

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Collisions are reported once both enables have been known low together, which
  // happens while the design is in reset, so a random start is not judged. The check
  // is armed on the enables' level, not at a clock edge: with gated bank clocks no
  // rclk edge comes while both enables are low, and an edge-armed check would stay
  // off for the whole run.
  logic armed = 1'b0;

  always_latch begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed = 1'b1;
    end
  end

  // Masked write
  // A clock edge to or from an unknown level, as a gate with an unknown latch gives, counts as an unknown enable.
  always_ff @(posedge wclk) begin
    if (wclk === 1'b1 && wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wclk !== 1'b1 || wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // Read, holding the last data when not enabled
  // The macro gives no read-during-write behaviour, so a read of the word being written
  // returns unknown data and is reported even when the two touch different halves.
  always_ff @(posedge rclk) begin
    if (rclk === 1'b1 && ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (armed && wen_in === 1'b1 && waddr_in == raddr_in) begin
        $error("%m: word %0d read in the cycle it is written", raddr_in);
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (rclk !== 1'b1 || ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
