// Loop rule read from one tile's registers

module loop_read (
  input       clk,
  input       valid,
  input [2:0] kind,
  input [1:0] source,
  input [3:0] pass,
  input [3:0] tile_index,
  input [1:0] loop_valid,
  input       vectoring,
  output      holds
);

  localparam KIND_ROTATE = 3'd1;
  localparam KIND_MOVE = 3'd2;
  localparam KIND_PASS = 3'd3;
  localparam KIND_PARK = 3'd4;
  localparam SOURCE_LOOP = 2'd0;

  // The residual now in the first loop stage left the last gain stage two cycles ago
  reg [1:0] past_vectoring = 2'd0;

  always @(posedge clk) begin
    past_vectoring <= {past_vectoring[0], vectoring};
  end

  // A loop wave that the tile takes arrives while the loop's first stage is valid, and the residual
  // there came from a wave that did not vector.
  wire taken = valid && (source == SOURCE_LOOP) && (pass <= tile_index)
               && ((kind == KIND_ROTATE) || (kind == KIND_MOVE) || (kind == KIND_PASS) || (kind == KIND_PARK));

  assign holds = !taken || (loop_valid[0] && !past_vectoring[1]);

endmodule
