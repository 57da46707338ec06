// Miter of two folded banks on the operations that their macros perform

module bank_pair #(
  parameter STATE_BITS = 1
) (
  input                   clk,
  input                   read_enable,
  input  [6:0]            read_address,
  input                   write_enable,
  input  [6:0]            write_address,
  input  [31:0]           write_data,
  input                   write_half,
  input  [STATE_BITS-1:0] initial_state,
  output                  bad
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Macro records, identical in layout for both copies: read edge, done, address, then write edge, done,
  // address, data, mask
  wire [145:0] gold_record;
  wire [145:0] gate_record;

  bank_gold u_gold (
    .clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data), .write_half(write_half),
    .first(~started), .initial_state(initial_state),
    .probe_u_macro_read_edge(gold_record[0]), .probe_u_macro_read_done(gold_record[1]),
    .probe_u_macro_read_address(gold_record[8:2]),
    .probe_u_macro_write_edge(gold_record[9]), .probe_u_macro_write_done(gold_record[10]),
    .probe_u_macro_write_address(gold_record[17:11]), .probe_u_macro_write_data(gold_record[81:18]),
    .probe_u_macro_write_mask(gold_record[145:82])
  );

  bank_gate u_gate (
    .clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data), .write_half(write_half),
    .first(~started), .initial_state(initial_state),
    .probe_u_macro_read_edge(gate_record[0]), .probe_u_macro_read_done(gate_record[1]),
    .probe_u_macro_read_address(gate_record[8:2]),
    .probe_u_macro_write_edge(gate_record[9]), .probe_u_macro_write_done(gate_record[10]),
    .probe_u_macro_write_address(gate_record[17:11]), .probe_u_macro_write_data(gate_record[81:18]),
    .probe_u_macro_write_mask(gate_record[145:82])
  );

  // Edges of the last cycle
  reg [1:0] gold_edge_before = 2'b00;
  reg [1:0] gate_edge_before = 2'b00;

  always @(posedge clk) begin
    gold_edge_before <= {gold_record[9], gold_record[0]};
    gate_edge_before <= {gate_record[9], gate_record[0]};
  end

  wire gold_read = (gold_record[0] ^ gold_edge_before[0]) && gold_record[1];
  wire gate_read = (gate_record[0] ^ gate_edge_before[0]) && gate_record[1];
  wire gold_write = (gold_record[9] ^ gold_edge_before[1]) && gold_record[10];
  wire gate_write = (gate_record[9] ^ gate_edge_before[1]) && gate_record[10];

  // Comparison from the second cycle, when the edge history is the copies' own
  wire read_differs = (gold_read != gate_read) || (gold_read && (gold_record[8:2] != gate_record[8:2]));
  wire write_differs = (gold_write != gate_write)
                       || (gold_write && (gold_record[145:11] != gate_record[145:11]));

  assign bad = started && (read_differs || write_differs);

endmodule
