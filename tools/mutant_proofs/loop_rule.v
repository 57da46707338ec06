// Loop rule at one chain port, as the sequencer keeps it

module loop_rule (
  input       clk,
  input       rst_n,
  input       valid,
  input [2:0] kind,
  input [1:0] source,
  input [3:0] pass,
  output      holds
);

  localparam KIND_ROTATE = 3'd1;
  localparam KIND_MOVE = 3'd2;
  localparam KIND_PASS = 3'd3;
  localparam KIND_PARK = 3'd4;
  localparam SOURCE_LOOP = 2'd0;
  localparam LOOP_CYCLES = 34;

  // History, index k holding cycle t-1-k
  reg [LOOP_CYCLES:0]     past_valid = 0;
  reg [LOOP_CYCLES:0]     past_reset = 0;
  reg [3*LOOP_CYCLES-1:0] past_kind = 0;
  reg [4*LOOP_CYCLES-1:0] past_pass = 0;

  always @(posedge clk) begin
    past_valid <= {past_valid[LOOP_CYCLES-1:0], valid && holds};
    past_reset <= {past_reset[LOOP_CYCLES-1:0], rst_n};
    past_kind <= {past_kind[3*LOOP_CYCLES-4:0], kind};
    past_pass <= {past_pass[4*LOOP_CYCLES-5:0], pass};
  end

  // A loop wave follows, LOOP_CYCLES earlier and with no reset between, a wave whose residual went
  // into the loop and that no tile taking the later wave has vectored. A wave that breaks the rule
  // is left out of the history, so a harness may drop it and still see the rule kept.
  wire       loop_wave = valid && (source == SOURCE_LOOP)
                         && ((kind == KIND_ROTATE) || (kind == KIND_MOVE) || (kind == KIND_PASS) || (kind == KIND_PARK));
  wire [2:0] earlier_kind = past_kind[3*LOOP_CYCLES-1 -: 3];
  wire [3:0] earlier_pass = past_pass[4*LOOP_CYCLES-1 -: 4];
  wire       earlier_fits = past_valid[LOOP_CYCLES-1]
                            && ((earlier_kind == KIND_ROTATE) || (earlier_kind == KIND_MOVE) || (earlier_kind == KIND_PASS))
                            && (earlier_pass <= pass)
                            && ((earlier_kind != KIND_ROTATE) || (earlier_pass < pass))
                            && (&past_reset[LOOP_CYCLES:1]);

  assign holds = !loop_wave || earlier_fits;

endmodule
