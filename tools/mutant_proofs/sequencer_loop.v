// Folded sequencer with every input free: its launches keep the loop rule at tile 0's chain inputs

module sequencer_loop #(
  parameter STATE_BITS = 1
) (
  input                   clk,
  input                   core_rst_n,
  input                   row_valid,
  input  [3:0]            row_lead,
  input                   row_start,
  input                   row_last,
  input  [7:0]            row_exponent,
  input  [3:0]            egress_slot,
  input                   egress_read_request,
  input  [3:0]            egress_read_slot,
  input  [2:0]            egress_read_word,
  input                   slot_release_valid,
  input  [3:0]            slot_release_slot,
  input  [STATE_BITS-1:0] initial_state,
  output                  bad
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire       launch_valid;
  wire [2:0] launch_kind;
  wire [1:0] launch_source;
  wire [3:0] launch_pass;
  wire       holds;

  sequencer_gold u_sequencer (
    .clk(clk), .core_rst_n(core_rst_n),
    .row_valid(row_valid), .row_lead(row_lead), .row_start(row_start), .row_last(row_last),
    .row_exponent(row_exponent), .row_take(),
    .launch_valid(launch_valid), .launch_kind(launch_kind), .launch_source(launch_source),
    .launch_pass(launch_pass), .launch_slot(), .launch_entry(),
    .block_open_valid(), .block_open_slot(), .block_open_exponent(), .slot_complete(),
    .egress_slot(egress_slot), .slot_touched(), .egress_read_request(egress_read_request),
    .egress_read_slot(egress_read_slot), .egress_read_word(egress_read_word), .egress_read_launched(),
    .slot_release_valid(slot_release_valid), .slot_release_slot(slot_release_slot),
    .rows_admitted(), .row_occupancy(), .frontals_in_flight(), .busy(),
    .first(~started), .initial_state(initial_state)
  );

  loop_rule u_launch (
    .clk(clk), .rst_n(core_rst_n), .valid(launch_valid), .kind(launch_kind), .source(launch_source),
    .pass(launch_pass), .holds(holds)
  );

  assign bad = !holds;

endmodule
