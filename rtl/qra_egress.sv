// R egress: sends finished R blocks in the order their frontals started, last row first.
// Each R row is fetched by its own EGRESS wave, and bank k's half word is captured beside
// the bank k+2 cycles after the launch, with entries left of the diagonal and untouched
// rows zeroed on the way in. The two beats of a row then leave through a registered output
// stage, and the next row is requested only after both have left the capture registers.

module qra_egress
  import qra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_next_n,
  input  logic                    pause,

  input  logic                    block_open_valid,
  input  logic [3:0]              block_open_slot,
  input  logic [7:0]              block_open_exponent,
  input  logic [SLOTS-1:0]        slot_complete,

  output logic [3:0]              egress_slot,
  input  logic [TILES-1:0]        slot_touched,

  output logic                    egress_read_request,
  output logic [3:0]              egress_read_slot,
  output logic [2:0]              egress_read_word,
  input  logic                    egress_read_launched,

  input  logic [64*TILES-1:0]     bank_read_data,

  output logic                    slot_release_valid,
  output logic [3:0]              slot_release_slot,
  output logic                    blocks_sent,
  output logic [4:0]              blocks_waiting,

  output logic [255:0]            m_axis_r_tdata,
  output logic                    m_axis_r_tvalid,
  input  logic                    m_axis_r_tready,
  output logic                    m_axis_r_tlast,
  output logic [15:0]             m_axis_r_tuser
);

  localparam int ORDER_BITS = $clog2(SLOTS);
  localparam int LOWER_LAST = 7;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    REQUEST,
    SEND
  } phase_t;

  // Block order queue
  logic [3:0]            order_slot_q [SLOTS];
  logic [7:0]            order_exponent_q [SLOTS];
  logic [ORDER_BITS-1:0] order_write_q;
  logic [ORDER_BITS-1:0] order_read_q;
  logic [ORDER_BITS:0]   order_count_q;
  logic [3:0]            head_slot;
  logic                  head_ready;
  logic                  block_start;

  assign head_slot = order_slot_q[order_read_q];
  assign head_ready = (order_count_q != '0) & slot_complete[head_slot];

  always_ff @(posedge clk) begin
    if (block_open_valid) begin
      order_slot_q[order_write_q] <= block_open_slot;
      order_exponent_q[order_write_q] <= block_open_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
    end else begin
      if (block_open_valid) begin
        order_write_q <= order_write_q + 1'b1;
      end
      if (block_start) begin
        order_read_q <= order_read_q + 1'b1;
      end
      order_count_q <= order_count_q + block_open_valid - block_start;
    end
  end

  // Block and row sequencing
  phase_t           phase_q;
  logic [3:0]       block_slot_q;
  logic [7:0]       block_exponent_q;
  logic [3:0]       row_q;
  logic             first_beat_q;
  logic             beat_q;
  logic             half_q;
  logic [TILES-1:0] keep_q;
  logic             load_beat;
  logic             row_done;

  assign block_start = (phase_q == IDLE) & head_ready & ~pause;
  assign row_done = load_beat & beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      first_beat_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (block_start) begin
            phase_q <= SETUP;
            first_beat_q <= 1'b1;
          end
        end
        SETUP: begin
          if (!pause) begin
            phase_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (egress_read_launched) begin
            phase_q <= SEND;
          end
        end
        SEND: begin
          if (row_done && row_q == 4'd0) begin
            phase_q <= IDLE;
          end else if (row_done) begin
            phase_q <= SETUP;
          end
        end
      endcase

      if (load_beat) begin
        beat_q <= ~beat_q;
        first_beat_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_slot_q <= head_slot;
      block_exponent_q <= order_exponent_q[order_read_q];
      row_q <= 4'(TILES - 1);
    end else if (row_done) begin
      row_q <= row_q - 4'd1;
    end
  end

  // Row mask, taken once per row from the sequencer's touched bits
  always_ff @(posedge clk) begin
    if (phase_q == SETUP) begin
      half_q <= row_q[0];
      for (int k = 0; k < TILES; k++) begin
        keep_q[k] <= slot_touched[row_q] & (k >= int'(row_q));
      end
    end
  end

  // Read request to the sequencer
  // The request is masked in its launch cycle so that the sequencer never sees it twice.
  assign egress_slot = block_slot_q;
  assign egress_read_request = (phase_q == REQUEST) & ~egress_read_launched;
  assign egress_read_slot = block_slot_q;
  assign egress_read_word = row_q[3:1];

  // Capture strobe along the bank row
  // Entry i is high i+1 cycles after the launch, and bank k's data is valid at its output
  // k+2 cycles after the launch, so bank k captures on entry k+1.
  logic [TILES:0] strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= '0;
    end else begin
      strobe_q <= {strobe_q[TILES-1:0], (phase_q == REQUEST) & egress_read_launched};
    end
  end

  // Capture registers beside the banks
  logic [31:0] capture_q [TILES];

  for (genvar k = 0; k < TILES; k++) begin : g_capture
    logic [63:0] word;

    assign word = bank_read_data[64*k +: 64];

    always_ff @(posedge clk) begin
      if (strobe_q[k+1]) begin
        capture_q[k] <= keep_q[k] ? (half_q ? word[63:32] : word[31:0]) : 32'd0;
      end
    end
  end

  // Beat readiness
  logic lower_ready_q;
  logic upper_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_ready_q <= 1'b0;
      upper_ready_q <= 1'b0;
    end else begin
      if (strobe_q[LOWER_LAST+1]) begin
        lower_ready_q <= 1'b1;
      end else if (load_beat & ~beat_q) begin
        lower_ready_q <= 1'b0;
      end
      if (strobe_q[TILES]) begin
        upper_ready_q <= 1'b1;
      end else if (row_done) begin
        upper_ready_q <= 1'b0;
      end
    end
  end

  // Beat select
  logic [255:0] beat_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    if (lane + 8 < TILES) begin : g_both
      assign beat_data[32*lane +: 32] = beat_q ? capture_q[lane+8] : capture_q[lane];
    end else begin : g_lower
      assign beat_data[32*lane +: 32] = beat_q ? 32'd0 : capture_q[lane];
    end
  end

  // Output stage
  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         out_start_q;
  logic [7:0]   out_exponent_q;
  logic [3:0]   out_slot_q;
  logic         beat_ready;
  logic         out_free;
  logic         out_done;

  assign beat_ready = (phase_q == SEND) & (beat_q ? upper_ready_q : lower_ready_q);
  assign out_free = ~out_valid_q | m_axis_r_tready;
  assign load_beat = beat_ready & out_free & ~pause;
  assign out_done = out_valid_q & m_axis_r_tready;

  // TVALID clears with the look-ahead reset so it is low in the first cycle of a core reset.
  always_ff @(posedge clk) begin
    out_valid_q <= rst_next_n & (load_beat | (out_valid_q & ~m_axis_r_tready));
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      out_data_q <= beat_data;
      out_slot_q <= block_slot_q;
    end
  end

  // TLAST and TUSER are reset as well, so that no sideband output is unknown while
  // TVALID is low after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
      out_start_q <= 1'b0;
      out_exponent_q <= '0;
    end else if (load_beat) begin
      out_last_q <= beat_q & (row_q == 4'd0);
      out_start_q <= first_beat_q;
      out_exponent_q <= block_exponent_q;
    end
  end

  assign m_axis_r_tdata = out_data_q;
  assign m_axis_r_tvalid = out_valid_q;
  assign m_axis_r_tlast = out_last_q;
  assign m_axis_r_tuser = {out_exponent_q, 7'd0, out_start_q};

  // Slot release after the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= out_done & out_last_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_slot <= out_slot_q;
  end

  assign blocks_sent = slot_release_valid;

  // Finished blocks not yet sent completely, the one being sent included
  // The count is taken straight from the queued and complete bits, so that it moves at the same edge as the
  // frontal count and busy, which follow their registers directly: a STATUS read then returns one state.
  logic [SLOTS-1:0] queued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (block_open_valid && block_open_slot == 4'(s)) begin
          queued_q[s] <= 1'b1;
        end else if (slot_release_valid && slot_release_slot == 4'(s)) begin
          queued_q[s] <= 1'b0;
        end
      end
    end
  end

  assign blocks_waiting = 5'($countones(queued_q & slot_complete));

endmodule
