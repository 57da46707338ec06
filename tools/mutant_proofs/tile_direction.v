// One folded tile: the direction rule at the ports against the same rule read from the stage registers

module tile_direction #(
  parameter STATE_BITS = 1
) (
  input                   clk,
  input                   rst_n,
  input  [7:0]            scan_in,
  input  [3:0]            tile_index_start,
  input  [511:0]          row_in_data,
  input                   chain_in_valid,
  input  [2:0]            chain_in_kind,
  input  [1:0]            chain_in_source,
  input  [3:0]            chain_in_pass,
  input  [3:0]            chain_in_slot,
  input  [3:0]            chain_in_entry,
  input  [25:0]           chain_in_direction,
  input  [63:0]           bank_read_data,
  input  [63:0]           ft_s_read_data,
  input                   ft_n_read_enable,
  input  [6:0]            ft_n_read_address,
  input                   ft_n_write_enable,
  input  [6:0]            ft_n_write_address,
  input  [31:0]           ft_n_write_data,
  input                   ft_n_write_half,
  input  [STATE_BITS-1:0] initial_state,
  output                  bad
);

  localparam KIND_ROTATE = 3'd1;
  localparam DIRECTION_BIT = 20;
  localparam DIRECTION_DELAY = 22;

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  reg  [3:0] tile_index_held = 4'd0;
  wire [3:0] tile_index = started ? tile_index_held : tile_index_start;

  always @(posedge clk) begin
    tile_index_held <= tile_index;
  end

  wire        out_valid;
  wire [2:0]  out_kind;
  wire [3:0]  out_pass;
  wire [80:0] stage_kind;
  wire [26:0] stage_vectoring;

  tile_gold u_tile (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(scan_in), .scan_out(), .tile_index(tile_index),
    .row_in_data(row_in_data), .chain_in_valid(chain_in_valid), .chain_in_kind(chain_in_kind),
    .chain_in_source(chain_in_source), .chain_in_pass(chain_in_pass), .chain_in_slot(chain_in_slot),
    .chain_in_entry(chain_in_entry), .chain_in_direction(chain_in_direction),
    .row_out_data(), .chain_out_valid(out_valid), .chain_out_kind(out_kind), .chain_out_source(),
    .chain_out_pass(out_pass), .chain_out_slot(), .chain_out_entry(), .chain_out_direction(),
    .bank_read_enable(), .bank_read_address(), .bank_read_data(bank_read_data),
    .bank_write_enable(), .bank_write_address(), .bank_write_data(), .bank_write_half(),
    .ft_s_read_enable(), .ft_s_read_address(), .ft_s_read_data(ft_s_read_data),
    .ft_s_write_enable(), .ft_s_write_address(), .ft_s_write_data(), .ft_s_write_half(),
    .ft_n_read_enable(ft_n_read_enable), .ft_n_read_address(ft_n_read_address), .ft_n_read_data(),
    .ft_n_write_enable(ft_n_write_enable), .ft_n_write_address(ft_n_write_address),
    .ft_n_write_data(ft_n_write_data), .ft_n_write_half(ft_n_write_half),
    .first(~started), .initial_state(initial_state),
    .probe_loop_valid(), .probe_u_rotator_gain3_vectoring(),
    .probe_u_rotator_stage_kind(stage_kind), .probe_u_rotator_stage_vectoring(stage_vectoring)
  );

  // History, index k holding cycle t-1-k. The reset history starts high because the proof starts
  // after the reset, whatever the tile's own reset register holds.
  reg [DIRECTION_DELAY:0]     past_reset = {(DIRECTION_DELAY+1){1'b1}};
  reg [DIRECTION_DELAY-1:0]   past_in_valid = 0;
  reg [3*DIRECTION_DELAY-1:0] past_in_kind = 0;
  reg [4*DIRECTION_DELAY-1:0] past_in_pass = 0;
  reg [DIRECTION_DELAY-1:0]   past_out_valid = 0;
  reg [3*DIRECTION_DELAY-1:0] past_out_kind = 0;
  reg [4*DIRECTION_DELAY-1:0] past_out_pass = 0;

  always @(posedge clk) begin
    past_reset <= {past_reset[DIRECTION_DELAY-1:0], rst_n};
    past_in_valid <= {past_in_valid[DIRECTION_DELAY-2:0], chain_in_valid};
    past_in_kind <= {past_in_kind[3*DIRECTION_DELAY-4:0], chain_in_kind};
    past_in_pass <= {past_in_pass[4*DIRECTION_DELAY-5:0], chain_in_pass};
    past_out_valid <= {past_out_valid[DIRECTION_DELAY-2:0], out_valid};
    past_out_kind <= {past_out_kind[3*DIRECTION_DELAY-4:0], out_kind};
    past_out_pass <= {past_out_pass[4*DIRECTION_DELAY-5:0], out_pass};
  end

  wire [2:0] in_kind = past_in_kind[3*DIRECTION_DELAY-1 -: 3];
  wire [3:0] in_pass = past_in_pass[4*DIRECTION_DELAY-1 -: 4];
  wire       in_used = past_in_valid[DIRECTION_DELAY-1] && (in_kind == KIND_ROTATE) && (in_pass < tile_index)
                       && (&past_reset[DIRECTION_DELAY:1]);
  wire [2:0] earlier_out_kind = past_out_kind[3*DIRECTION_DELAY-1 -: 3];
  wire [3:0] earlier_out_pass = past_out_pass[4*DIRECTION_DELAY-1 -: 4];
  wire       out_used = past_out_valid[DIRECTION_DELAY-1] && (earlier_out_kind == KIND_ROTATE)
                        && (earlier_out_pass <= tile_index) && (&past_reset[DIRECTION_DELAY:1]);

  // A rotate wave that the tile does not vector in stage DIRECTION_BIT-1 came in at the west port
  // DIRECTION_DELAY cycles ago, and one that left at the east port then is now in stage DIRECTION_BIT.
  wire in_read = (stage_kind[3*(DIRECTION_BIT-1) +: 3] == KIND_ROTATE) && !stage_vectoring[DIRECTION_BIT-1];
  wire out_read = stage_kind[3*DIRECTION_BIT +: 3] == KIND_ROTATE;

  assign bad = (in_read && !in_used) || (out_used && !out_read);

endmodule
