// Miter of two folded tiles, started from the state after reset with equal non-reset registers

module tile_pair #(
  parameter STATE_BITS = 1,
  parameter LOOP_RULE = 0,
  parameter DIRECTION_RULE = 0,
  parameter SPLIT_DIRECTION = 0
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
  input                   gate_direction,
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

  // The top ties each tile's index, so it is free in the first cycle and held after that.
  reg  [3:0] tile_index_held = 4'd0;
  wire [3:0] tile_index = started ? tile_index_held : tile_index_start;

  always @(posedge clk) begin
    tile_index_held <= tile_index;
  end

  // Port buses, identical in layout for both copies
  wire [725:0] gold_out;
  wire [725:0] gate_out;
  wire [25:0]  gate_direction_in;
  wire         chain_valid_kept;
  wire [1:0]   gold_loop_valid;
  wire         gold_vectoring;
  wire [80:0]  gold_stage_kind;
  wire [26:0]  gold_stage_vectoring;

  tile_gold u_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(scan_in), .scan_out(gold_out[7:0]), .tile_index(tile_index),
    .row_in_data(row_in_data), .chain_in_valid(chain_valid_kept), .chain_in_kind(chain_in_kind),
    .chain_in_source(chain_in_source), .chain_in_pass(chain_in_pass), .chain_in_slot(chain_in_slot),
    .chain_in_entry(chain_in_entry), .chain_in_direction(chain_in_direction),
    .row_out_data(gold_out[725:214]), .chain_out_valid(gold_out[8]), .chain_out_kind(gold_out[11:9]),
    .chain_out_source(gold_out[13:12]), .chain_out_pass(gold_out[17:14]), .chain_out_slot(gold_out[21:18]),
    .chain_out_entry(gold_out[25:22]), .chain_out_direction(gold_out[51:26]),
    .bank_read_enable(gold_out[52]), .bank_read_address(gold_out[59:53]), .bank_read_data(bank_read_data),
    .bank_write_enable(gold_out[60]), .bank_write_address(gold_out[67:61]), .bank_write_data(gold_out[99:68]),
    .bank_write_half(gold_out[100]),
    .ft_s_read_enable(gold_out[101]), .ft_s_read_address(gold_out[108:102]), .ft_s_read_data(ft_s_read_data),
    .ft_s_write_enable(gold_out[109]), .ft_s_write_address(gold_out[116:110]), .ft_s_write_data(gold_out[148:117]),
    .ft_s_write_half(gold_out[149]),
    .ft_n_read_enable(ft_n_read_enable), .ft_n_read_address(ft_n_read_address), .ft_n_read_data(gold_out[213:150]),
    .ft_n_write_enable(ft_n_write_enable), .ft_n_write_address(ft_n_write_address),
    .ft_n_write_data(ft_n_write_data), .ft_n_write_half(ft_n_write_half),
    .first(~started), .initial_state(initial_state),
    .probe_loop_valid(gold_loop_valid), .probe_u_rotator_gain3_vectoring(gold_vectoring),
    .probe_u_rotator_stage_kind(gold_stage_kind), .probe_u_rotator_stage_vectoring(gold_stage_vectoring)
  );

  tile_gate u_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(scan_in), .scan_out(gate_out[7:0]), .tile_index(tile_index),
    .row_in_data(row_in_data), .chain_in_valid(chain_valid_kept), .chain_in_kind(chain_in_kind),
    .chain_in_source(chain_in_source), .chain_in_pass(chain_in_pass), .chain_in_slot(chain_in_slot),
    .chain_in_entry(chain_in_entry), .chain_in_direction(gate_direction_in),
    .row_out_data(gate_out[725:214]), .chain_out_valid(gate_out[8]), .chain_out_kind(gate_out[11:9]),
    .chain_out_source(gate_out[13:12]), .chain_out_pass(gate_out[17:14]), .chain_out_slot(gate_out[21:18]),
    .chain_out_entry(gate_out[25:22]), .chain_out_direction(gate_out[51:26]),
    .bank_read_enable(gate_out[52]), .bank_read_address(gate_out[59:53]), .bank_read_data(bank_read_data),
    .bank_write_enable(gate_out[60]), .bank_write_address(gate_out[67:61]), .bank_write_data(gate_out[99:68]),
    .bank_write_half(gate_out[100]),
    .ft_s_read_enable(gate_out[101]), .ft_s_read_address(gate_out[108:102]), .ft_s_read_data(ft_s_read_data),
    .ft_s_write_enable(gate_out[109]), .ft_s_write_address(gate_out[116:110]), .ft_s_write_data(gate_out[148:117]),
    .ft_s_write_half(gate_out[149]),
    .ft_n_read_enable(ft_n_read_enable), .ft_n_read_address(ft_n_read_address), .ft_n_read_data(gate_out[213:150]),
    .ft_n_write_enable(ft_n_write_enable), .ft_n_write_address(ft_n_write_address),
    .ft_n_write_data(ft_n_write_data), .ft_n_write_half(ft_n_write_half),
    .first(~started), .initial_state(initial_state)
  );

  // Loop rule on the west chain inputs (LOOP_RULE 1), or the read condition that it gives inside the
  // tile (LOOP_RULE 2). A wave that breaks it is dropped, so the copies see every input sequence that
  // keeps it and no other.
  wire loop_holds;
  wire read_holds;

  loop_rule u_loop_rule (
    .clk(clk), .rst_n(rst_n), .valid(chain_in_valid), .kind(chain_in_kind), .source(chain_in_source),
    .pass(chain_in_pass), .holds(loop_holds)
  );

  loop_read u_loop_read (
    .clk(clk), .valid(chain_in_valid), .kind(chain_in_kind), .source(chain_in_source), .pass(chain_in_pass),
    .tile_index(tile_index), .loop_valid(gold_loop_valid), .vectoring(gold_vectoring), .holds(read_holds)
  );

  assign chain_valid_kept = chain_in_valid && ((LOOP_RULE == 1) ? loop_holds : (LOOP_RULE == 2) ? read_holds : 1'b1);

  // Direction rule: bit DIRECTION_BIT of the direction bus is read only DIRECTION_DELAY cycles after
  // a rotate wave that the reading tile does not vector, so it is compared only then. History index
  // k holds cycle t-1-k. The reset history starts high because the proof starts after the reset,
  // whatever the tile's own reset register holds.
  reg [DIRECTION_DELAY:0]     past_reset = {(DIRECTION_DELAY+1){1'b1}};
  reg [DIRECTION_DELAY-1:0]   past_in_valid = 0;
  reg [3*DIRECTION_DELAY-1:0] past_in_kind = 0;
  reg [4*DIRECTION_DELAY-1:0] past_in_pass = 0;
  reg [DIRECTION_DELAY-1:0]   past_out_valid = 0;
  reg [3*DIRECTION_DELAY-1:0] past_out_kind = 0;
  reg [4*DIRECTION_DELAY-1:0] past_out_pass = 0;

  always @(posedge clk) begin
    past_reset <= {past_reset[DIRECTION_DELAY-1:0], rst_n};
    past_in_valid <= {past_in_valid[DIRECTION_DELAY-2:0], chain_valid_kept};
    past_in_kind <= {past_in_kind[3*DIRECTION_DELAY-4:0], chain_in_kind};
    past_in_pass <= {past_in_pass[4*DIRECTION_DELAY-5:0], chain_in_pass};
    past_out_valid <= {past_out_valid[DIRECTION_DELAY-2:0], gold_out[8]};
    past_out_kind <= {past_out_kind[3*DIRECTION_DELAY-4:0], gold_out[11:9]};
    past_out_pass <= {past_out_pass[4*DIRECTION_DELAY-5:0], gold_out[17:14]};
  end

  wire [2:0] in_kind = past_in_kind[3*DIRECTION_DELAY-1 -: 3];
  wire [3:0] in_pass = past_in_pass[4*DIRECTION_DELAY-1 -: 4];
  wire       in_used = past_in_valid[DIRECTION_DELAY-1] && (in_kind == KIND_ROTATE) && (in_pass < tile_index)
                       && (&past_reset[DIRECTION_DELAY:1]);
  wire [2:0] out_kind = past_out_kind[3*DIRECTION_DELAY-1 -: 3];
  wire [3:0] out_pass = past_out_pass[4*DIRECTION_DELAY-1 -: 4];
  wire       out_used = past_out_valid[DIRECTION_DELAY-1] && (out_kind == KIND_ROTATE) && (out_pass <= tile_index)
                        && (&past_reset[DIRECTION_DELAY:1]);

  // The same rule read inside the first copy (DIRECTION_RULE 2): stage DIRECTION_BIT-1 holds a rotate
  // wave that this tile does not vector, and stage DIRECTION_BIT holds a rotate wave
  wire        in_read = (gold_stage_kind[3*(DIRECTION_BIT-1) +: 3] == KIND_ROTATE) && !gold_stage_vectoring[DIRECTION_BIT-1];
  wire        out_read = gold_stage_kind[3*DIRECTION_BIT +: 3] == KIND_ROTATE;
  wire        in_checked = (DIRECTION_RULE == 2) ? in_read : in_used;
  wire        out_checked = (DIRECTION_RULE == 2) ? out_read : out_used;

  // The second copy's direction bit is free except where the rule says the bit is read
  assign gate_direction_in[25:DIRECTION_BIT+1] = chain_in_direction[25:DIRECTION_BIT+1];
  assign gate_direction_in[DIRECTION_BIT] = (SPLIT_DIRECTION && !in_checked) ? gate_direction : chain_in_direction[DIRECTION_BIT];
  assign gate_direction_in[DIRECTION_BIT-1:0] = chain_in_direction[DIRECTION_BIT-1:0];

  // Comparison
  wire [725:0] compared = (DIRECTION_RULE && !out_checked) ? ~(726'd1 << (26 + DIRECTION_BIT)) : {726{1'b1}};

  assign bad = ((gold_out ^ gate_out) & compared) != 0;

endmodule
