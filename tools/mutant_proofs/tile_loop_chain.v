// One folded tile: the loop rule at its west chain inputs gives the loop rule at its east chain outputs
// (CHECK 0), or the read condition inside the tile (CHECK 1). A west wave that breaks the rule is dropped.

module tile_loop_chain #(
  parameter STATE_BITS = 1,
  parameter CHECK = 0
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

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The top ties each tile's index, so it is free in the first cycle and held after that.
  reg  [3:0] tile_index_held = 4'd0;
  wire [3:0] tile_index = started ? tile_index_held : tile_index_start;

  always @(posedge clk) begin
    tile_index_held <= tile_index;
  end

  wire       in_holds;
  wire       read_holds;
  wire [1:0] loop_valid;
  wire       vectoring;
  wire       out_holds;
  wire       out_valid;
  wire [2:0] out_kind;
  wire [1:0] out_source;
  wire [3:0] out_pass;

  tile_gold u_tile (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(scan_in), .scan_out(), .tile_index(tile_index),
    .row_in_data(row_in_data), .chain_in_valid(chain_in_valid && in_holds), .chain_in_kind(chain_in_kind),
    .chain_in_source(chain_in_source), .chain_in_pass(chain_in_pass), .chain_in_slot(chain_in_slot),
    .chain_in_entry(chain_in_entry), .chain_in_direction(chain_in_direction),
    .row_out_data(), .chain_out_valid(out_valid), .chain_out_kind(out_kind), .chain_out_source(out_source),
    .chain_out_pass(out_pass), .chain_out_slot(), .chain_out_entry(), .chain_out_direction(),
    .bank_read_enable(), .bank_read_address(), .bank_read_data(bank_read_data),
    .bank_write_enable(), .bank_write_address(), .bank_write_data(), .bank_write_half(),
    .ft_s_read_enable(), .ft_s_read_address(), .ft_s_read_data(ft_s_read_data),
    .ft_s_write_enable(), .ft_s_write_address(), .ft_s_write_data(), .ft_s_write_half(),
    .ft_n_read_enable(ft_n_read_enable), .ft_n_read_address(ft_n_read_address), .ft_n_read_data(),
    .ft_n_write_enable(ft_n_write_enable), .ft_n_write_address(ft_n_write_address),
    .ft_n_write_data(ft_n_write_data), .ft_n_write_half(ft_n_write_half),
    .first(~started), .initial_state(initial_state),
    .probe_loop_valid(loop_valid), .probe_u_rotator_gain3_vectoring(vectoring)
  );

  loop_rule u_west (
    .clk(clk), .rst_n(rst_n), .valid(chain_in_valid), .kind(chain_in_kind), .source(chain_in_source),
    .pass(chain_in_pass), .holds(in_holds)
  );

  loop_rule u_east (
    .clk(clk), .rst_n(rst_n), .valid(out_valid), .kind(out_kind), .source(out_source),
    .pass(out_pass), .holds(out_holds)
  );

  loop_read u_read (
    .clk(clk), .valid(chain_in_valid && in_holds), .kind(chain_in_kind), .source(chain_in_source),
    .pass(chain_in_pass), .tile_index(tile_index), .loop_valid(loop_valid), .vectoring(vectoring),
    .holds(read_holds)
  );

  assign bad = CHECK ? !read_holds : !out_holds;

endmodule
