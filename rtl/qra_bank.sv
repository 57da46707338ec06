// One R bank: the 128x64 register file with a 32-bit half write and gated read and write clocks

module qra_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_half
);

  logic [63:0] write_mask;
  logic        read_clk;
  logic        write_clk;

  // Gated clocks
  // The macro's Liberty charges about 1.35 pJ on every edge of rclk and of wclk, whether the port is enabled
  // or not, so each clock runs only in the cycles that read or write. The gate's latch takes the enable while
  // clk is low and passes the next rising edge, the same edge at which the macro takes the address.
  qra_bank_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .gated_clk (read_clk)
  );

  qra_bank_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .gated_clk (write_clk)
  );

  // Half select
  assign write_mask = write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  (write_mask)
  );

endmodule
