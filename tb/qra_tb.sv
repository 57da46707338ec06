// Self-checking top-level testbench of qra_top

module qra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qra_pkg::*;

  // Bench sizes
  localparam int BEAT_BITS = 276;
  localparam int MAX_BEATS = 4096;
  localparam int BLOCK_BEATS = 2 * TILES;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int SHOWN_ERRORS = 20;
  localparam int AHB_REQUESTS = 1024;
  localparam int AHB_TIMEOUT = 400;
  localparam int CORE_RETRIES = 40;
  localparam real HCLK_PERIOD = 2.0;

  // rst_n reaches the core through a two-flop synchroniser, so TREADY and
  // TVALID are checked low from this many cycles after rst_n falls.
  localparam int RESET_LATENCY = 6;

  // Beat 0 of an R row needs banks 0 to 7, and bank 7 answers an EGRESS wave 9 cycles after
  // its launch. The egress requests a row's wave only once the row before has left, so with
  // TREADY high a row read by its own wave follows the previous beat by this many cycles or more.
  localparam int EGRESS_READ_GAP = 10;
  localparam int BLOCK_READS = TILES;

  // A frontal of one row finishes about 70 core cycles after its beat 1, and the core samples a read
  // several cycles after the access starts, so the status run starts its reads 50 cycles after beat 1
  // and sweeps them over 24 cycles.
  localparam int STATUS_FIRST_READ = 50;
  localparam int STATUS_OFFSETS = 48;
  // Beat 1 of R row 0 needs banks 8 to 15, which answer up to 8 cycles after beat 0 is presented.
  localparam int STATUS_UPPER_WAIT = 12;

  // Register map
  localparam logic [31:0] OFFSET_ID = 32'h00;
  localparam logic [31:0] OFFSET_SCRATCH = 32'h04;
  localparam logic [31:0] OFFSET_CONFIG = 32'h08;
  localparam logic [31:0] OFFSET_CONTROL = 32'h10;
  localparam logic [31:0] OFFSET_STATUS = 32'h14;
  localparam logic [31:0] OFFSET_DROPPED = 32'h18;
  localparam logic [31:0] OFFSET_ROWS_IN = 32'h1C;
  localparam logic [31:0] OFFSET_BLOCKS_OUT = 32'h20;
  localparam logic [31:0] ID_VALUE = 32'h5152_4101;
  localparam logic [31:0] CONFIG_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ROWS), 8'(SLOTS), 8'(TILES)};
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_1FF1;
  localparam logic [31:0] PAUSE_ADMISSION = 32'h1;
  localparam logic [31:0] PAUSE_EGRESS = 32'h2;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALFWORD = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_STRETCHES} ready_mode_t;

  typedef struct packed {
    logic        write;
    logic        select;
    logic [2:0]  size;
    logic [31:0] address;
    logic [31:0] data;
  } ahb_request_t;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  clk_period;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Streams
  logic [255:0] s_axis_row_tdata;
  logic         s_axis_row_tvalid;
  logic         s_axis_row_tready;
  logic         s_axis_row_tlast;
  logic [15:0]  s_axis_row_tuser;
  logic [255:0] m_axis_r_tdata;
  logic         m_axis_r_tvalid;
  logic         m_axis_r_tready;
  logic         m_axis_r_tlast;
  logic [15:0]  m_axis_r_tuser;

  // Scan
  logic               scan_en;
  logic [5:0]         scan_in;
  logic [5:0]         scan_out;
  logic [8*TILES-1:0] scan_tile_in;
  logic [8*TILES-1:0] scan_tile_out;

  // Driven tile
  // The array sends IDLE whenever valid is low, and a tile's direction inputs
  // change only in the cycles in which its own stages load them. The port rules
  // that cover the other cycles are checked on a tile driven from the bench.
  localparam int TILE_HISTORY = READ_TO_WRITE + LOOP_CYCLES + 2;
  localparam int TILE_WAVE_CYCLES = 600;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [1:0] source;
    logic [3:0] pass;
    logic [3:0] slot;
  } tile_wave_t;

  logic                        tile_rst_n;
  logic [3:0]                  tile_index;
  logic [ENTRY_BITS*TILES-1:0] tile_row_data;
  logic                        tile_valid;
  logic [2:0]                  tile_kind;
  logic [1:0]                  tile_source;
  logic [3:0]                  tile_pass;
  logic [3:0]                  tile_slot;
  logic [3:0]                  tile_entry;
  logic [STAGES-1:0]           tile_direction_in;
  logic [STAGES-1:0]           tile_direction_out;
  logic                        tile_read_enable;
  logic [6:0]                  tile_read_address;
  logic [63:0]                 tile_read_data;
  logic                        tile_write_enable;
  logic [6:0]                  tile_write_address;
  logic [ENTRY_BITS-1:0]       tile_write_data;
  logic                        tile_write_half;

  qra_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .s_axis_row_tdata  (s_axis_row_tdata),
    .s_axis_row_tvalid (s_axis_row_tvalid),
    .s_axis_row_tready (s_axis_row_tready),
    .s_axis_row_tlast  (s_axis_row_tlast),
    .s_axis_row_tuser  (s_axis_row_tuser),
    .m_axis_r_tdata    (m_axis_r_tdata),
    .m_axis_r_tvalid   (m_axis_r_tvalid),
    .m_axis_r_tready   (m_axis_r_tready),
    .m_axis_r_tlast    (m_axis_r_tlast),
    .m_axis_r_tuser    (m_axis_r_tuser),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_tile_in      (scan_tile_in),
    .scan_tile_out     (scan_tile_out)
  );

  qra_tile u_driven_tile (
    .clk                 (clk),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .scan_in             (8'h00),
    .scan_out            (),
    .tile_index          (tile_index),
    .row_in_data         (tile_row_data),
    .chain_in_valid      (tile_valid),
    .chain_in_kind       (tile_kind),
    .chain_in_source     (tile_source),
    .chain_in_pass       (tile_pass),
    .chain_in_slot       (tile_slot),
    .chain_in_entry      (tile_entry),
    .chain_in_direction  (tile_direction_in),
    .row_out_data        (),
    .chain_out_valid     (),
    .chain_out_kind      (),
    .chain_out_source    (),
    .chain_out_pass      (),
    .chain_out_slot      (),
    .chain_out_entry     (),
    .chain_out_direction (tile_direction_out),
    .bank_read_enable    (tile_read_enable),
    .bank_read_address   (tile_read_address),
    .bank_read_data      (tile_read_data),
    .bank_write_enable   (tile_write_enable),
    .bank_write_address  (tile_write_address),
    .bank_write_data     (tile_write_data),
    .bank_write_half     (tile_write_half),
    .ft_s_read_enable    (),
    .ft_s_read_address   (),
    .ft_s_read_data      (64'h0),
    .ft_s_write_enable   (),
    .ft_s_write_address  (),
    .ft_s_write_data     (),
    .ft_s_write_half     (),
    .ft_n_read_enable    (1'b0),
    .ft_n_read_address   (7'h00),
    .ft_n_read_data      (),
    .ft_n_write_enable   (1'b0),
    .ft_n_write_address  (7'h00),
    .ft_n_write_data     (32'h0),
    .ft_n_write_half     (1'b0)
  );

  // Case files
  logic [BEAT_BITS-1:0] case_rows [MAX_BEATS];
  logic [BEAT_BITS-1:0] case_blocks [MAX_BEATS];
  logic [BEAT_BITS-1:0] tail_rows [MAX_BEATS];
  logic [BEAT_BITS-1:0] tail_blocks [MAX_BEATS];
  logic [BEAT_BITS-1:0] load_rows [MAX_BEATS];
  logic [BEAT_BITS-1:0] load_blocks [MAX_BEATS];
  int case_row_beats;
  int case_block_beats;
  int tail_row_beats;
  int tail_block_beats;

  // Ingress driver state
  logic [BEAT_BITS-1:0] stream [MAX_BEATS];
  int  stream_total;
  int  stream_next;
  int  held_index;
  bit  ingress_enable;
  int  ingress_gap;
  int  ingress_gap_percent;
  int  ingress_gap_max;
  int  ingress_accepted;
  int  accept_cycle [MAX_BEATS];
  int  mid_row_stalls;
  int  mid_frontal_stalls;
  bit  counting_drops;
  int  expected_drops;

  // Egress monitor state
  logic [BEAT_BITS-1:0] expect_beats [MAX_BEATS];
  logic [BEAT_BITS-1:0] egress_held;
  int  expect_total;
  int  egress_index;
  int  egress_cycle [MAX_BEATS];
  bit  egress_waiting;
  ready_mode_t egress_ready_mode;
  int  egress_ready_percent;
  int  stretch_left;
  bit  stretch_low;

  // Core side control
  bit  core_reset_request;
  int  core_cycle;
  int  reset_low_run;
  int  reset_high_run;
  int  last_reset_length;
  int  watchdog_cycles;
  int unsigned core_random;

  // AHB master state
  ahb_request_t ahb_queue [AHB_REQUESTS];
  logic [31:0] ahb_read_data [AHB_REQUESTS];
  bit  ahb_done [AHB_REQUESTS];
  bit  ahb_error [AHB_REQUESTS];
  bit  ahb_abandoned [AHB_REQUESTS];
  int  ahb_posted;
  int  ahb_issued;
  bit  address_valid;
  int  address_id;
  bit  data_valid;
  int  data_id;
  bit  data_selected;
  bit  error_first_cycle;
  bit  other_slave_phase;
  bit  fabric_reset_hold;
  int  fabric_pulses;
  int  fabric_pulses_served;
  int  fabric_pulse_length;
  int  fabric_reset_left;

  // Results
  string test_name;
  int unsigned test_random;
  int  errors;
  int  mismatches;
  int  egress_compared;

  // The slave sees HREADY from the bench's one-slave multiplexer. A data phase
  // addressed to another slave (HSEL low) completes at once with OKAY.
  assign ahb_hready = other_slave_phase ? 1'b1 : ahb_hreadyout;

  assign ahb_hburst = 3'b000;
  assign ahb_hprot = 4'b0011;
  assign ahb_hmastlock = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign scan_tile_in = '0;

  // Reporting
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d core cycles, egress beats checked %0d, mismatches %0d, errors %0d",
             test_name, core_cycle, egress_compared, mismatches, errors);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    report_error(message);
    $display("state: ingress %0d of %0d beats offered, %0d accepted; egress %0d of %0d beats; TVALID %b TREADY %b",
             stream_next, stream_total, ingress_accepted, egress_index, expect_total,
             m_axis_r_tvalid, m_axis_r_tready);
    finish_run();
  endtask

  function automatic string beat_place(input int index);
    return $sformatf("block %0d, R row %0d, beat %0d", index / BLOCK_BEATS,
                     TILES - 1 - (index % BLOCK_BEATS) / 2, index % 2);
  endfunction

  task automatic show_mismatch(input int index, input logic [BEAT_BITS-1:0] expected,
                               input logic [BEAT_BITS-1:0] seen);
    $display("MISMATCH egress beat %0d (%s) at core cycle %0d", index, beat_place(index), core_cycle);
    if (seen[272] !== expected[272]) begin
      $display("  TLAST expected %b seen %b", expected[272], seen[272]);
    end
    if (seen[271:256] !== expected[271:256]) begin
      $display("  TUSER expected %04h seen %04h", expected[271:256], seen[271:256]);
    end
    for (int j = 0; j < 8; j++) begin
      if (seen[32*j +: 32] !== expected[32*j +: 32]) begin
        $display("  column %0d expected %08h seen %08h", 8 * (index % 2) + j,
                 expected[32*j +: 32], seen[32*j +: 32]);
      end
    end
  endtask

  task automatic check_egress_beat(input logic [BEAT_BITS-1:0] seen);
    if (egress_index >= expect_total) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCHES) begin
        $display("MISMATCH egress beat %0d at core cycle %0d is beyond the %0d expected (TUSER %04h TLAST %b)",
                 egress_index, core_cycle, expect_total, seen[271:256], seen[272]);
      end
    end else if (seen !== expect_beats[egress_index]) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCHES) begin
        show_mismatch(egress_index, expect_beats[egress_index], seen);
      end
    end
    if (egress_index < MAX_BEATS) begin
      egress_cycle[egress_index] = core_cycle;
    end
    egress_index++;
    egress_compared++;
  endtask

  // Core clock domain: reset, ingress driver, egress monitor
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    logic [BEAT_BITS-1:0] seen;
    int unsigned draw;

    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      fatal($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    end

    // Reset
    if (rst_n) begin
      if (reset_low_run > 0) begin
        last_reset_length = reset_low_run;
      end
      reset_low_run = 0;
      reset_high_run++;
    end else begin
      reset_low_run++;
      reset_high_run = 0;
    end
    rst_n <= !core_reset_request;

    if (!rst_n && reset_low_run > RESET_LATENCY) begin
      reset_acted = 1'b1;
      if (s_axis_row_tready !== 1'b0) begin
        report_error("s_axis_row_tready is not low while the core is in reset");
      end
      if (m_axis_r_tvalid !== 1'b0) begin
        report_error("m_axis_r_tvalid is not low while the core is in reset");
      end
    end
    if (rst_n && reset_high_run <= 2 && last_reset_length > RESET_LATENCY && s_axis_row_tready !== 1'b0) begin
      report_error($sformatf("s_axis_row_tready high %0d cycles after rst_n rose, while the synchroniser still holds the core in reset",
                             reset_high_run));
    end
    if (reset_high_run > RESET_LATENCY
        && $isunknown({s_axis_row_tready, m_axis_r_tvalid, m_axis_r_tlast, m_axis_r_tuser})) begin
      report_error("unknown value on a stream control output after reset");
    end

    // Ingress
    if (s_axis_row_tvalid && s_axis_row_tready) begin
      ingress_accepted++;
      accept_cycle[held_index] = core_cycle;
      if (rst_n && counting_drops) begin
        if (s_axis_row_tuser[4]) begin
          counting_drops = 0;
        end else begin
          expected_drops++;
        end
      end
    end
    if (!rst_n) begin
      counting_drops = 1;
      expected_drops = 0;
    end

    if (!s_axis_row_tvalid || s_axis_row_tready) begin
      if (ingress_gap > 0) begin
        ingress_gap--;
        s_axis_row_tvalid <= 1'b0;
      end else if (ingress_enable && stream_next < stream_total) begin
        s_axis_row_tdata <= stream[stream_next][255:0];
        s_axis_row_tuser <= stream[stream_next][271:256];
        s_axis_row_tlast <= stream[stream_next][272];
        s_axis_row_tvalid <= 1'b1;
        held_index = stream_next;
        stream_next++;
        draw = next_random(core_random);
        if (ingress_gap_percent > 0 && draw % 100 < ingress_gap_percent) begin
          ingress_gap = 1 + (draw >> 8) % ingress_gap_max;
          if (held_index % 2 == 0) begin
            mid_row_stalls++;
          end else if (!stream[held_index][272]) begin
            mid_frontal_stalls++;
          end
        end
      end else begin
        s_axis_row_tvalid <= 1'b0;
      end
    end

    // Egress
    seen = {3'b000, m_axis_r_tlast, m_axis_r_tuser, m_axis_r_tdata};
    if (egress_waiting && reset_high_run > RESET_LATENCY) begin
      if (m_axis_r_tvalid !== 1'b1) begin
        report_error($sformatf("m_axis_r_tvalid fell before egress beat %0d was taken", egress_index));
      end else if (seen !== egress_held) begin
        report_error($sformatf("egress beat %0d changed while TVALID waited for TREADY", egress_index));
      end
    end
    egress_waiting = m_axis_r_tvalid && !m_axis_r_tready;
    egress_held = seen;
    // Outputs are judged only once a reset has acted, since a gate-level run starts from random state.
    if (reset_acted && m_axis_r_tvalid && m_axis_r_tready) begin
      check_egress_beat(seen);
    end

    draw = next_random(core_random);
    case (egress_ready_mode)
      READY_ALWAYS: m_axis_r_tready <= 1'b1;
      READY_NEVER: m_axis_r_tready <= 1'b0;
      READY_RANDOM: m_axis_r_tready <= draw % 100 < egress_ready_percent;
      READY_STRETCHES: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? 100 + (draw >> 8) % 600 : 100 + (draw >> 8) % 500;
        end
        stretch_left--;
        m_axis_r_tready <= !stretch_low && draw % 100 < 80;
      end
      default: m_axis_r_tready <= 1'b1;
    endcase
  end

  // Driven tile: waves
  // In the tile run every cycle gets fresh fields, row data, direction bits
  // and bank data, and only valid says whether they form a wave. Parked
  // entries follow the sequencer's rules, so the tile's own entry assertion
  // holds. In the other runs the tile stays in reset with its inputs still.
  bit               tile_reset_request;
  bit               tile_driven;
  bit               tile_traffic;
  int               tile_cycle;
  int unsigned      tile_random;
  bit [ENTRIES-1:0] tile_parked;
  int               tile_parked_cycle [ENTRIES];
  logic [3:0]       tile_parked_pass [ENTRIES];
  logic [3:0]       tile_parked_slot [ENTRIES];
  bit [LOOP_CYCLES-1:0] tile_vectored;

  always @(posedge clk) begin
    int unsigned draw;
    bit          valid;
    logic [2:0]  kind;
    logic [1:0]  source;
    logic [3:0]  pass;
    logic [3:0]  slot;
    logic [3:0]  entry;
    int          ready;
    int          free;

    tile_rst_n <= !tile_reset_request;
    if (tile_driven) begin
      tile_cycle++;
      draw = next_random(tile_random);
      valid = tile_traffic && draw % 100 < 60;
      kind = 3'((draw >> 8) % 6);
      source = 2'(draw >> 12);
      pass = 4'(draw >> 14);
      slot = 4'(draw >> 18);
      entry = 4'(draw >> 22);

      if (valid) begin
        ready = -1;
        free = -1;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
          if (tile_parked[e] && tile_cycle - tile_parked_cycle[e] >= 2) begin
            ready = e;
          end
          if (!tile_parked[e]) begin
            free = e;
          end
        end

        // A parked row resumes its pass from its entry, two cycles after its PARK at the earliest
        if (ready >= 0 && draw[31:30] == 2'b00) begin
          kind = draw[29] ? KIND_MOVE : KIND_ROTATE;
          source = SOURCE_ENTRY;
          entry = 4'(ready);
          pass = tile_parked_pass[ready];
          slot = tile_parked_slot[ready];
          tile_parked[ready] = 1'b0;
        end else begin
          if (kind == KIND_IDLE) begin
            kind = KIND_ROTATE;
          end
          if (source == SOURCE_ENTRY) begin
            source = SOURCE_LOOP;
          end
          if (kind == KIND_PARK && free < 0) begin
            kind = KIND_PASS;
          end
          // The residual of a vectoring wave is read back by a MOVE, whose bank write shows it.
          if (tile_vectored[LOOP_CYCLES-1]) begin
            kind = KIND_MOVE;
            source = SOURCE_LOOP;
            pass = 4'(pass % (tile_index + 1));
          end
          if (kind == KIND_PARK) begin
            entry = 4'(free);
            tile_parked[free] = 1'b1;
            tile_parked_cycle[free] = tile_cycle;
            tile_parked_pass[free] = pass;
            tile_parked_slot[free] = slot;
          end
        end
      end
      tile_vectored = {tile_vectored[LOOP_CYCLES-2:0], valid && kind == KIND_ROTATE && pass == tile_index};

      tile_valid <= valid;
      tile_kind <= kind;
      tile_source <= source;
      tile_pass <= pass;
      tile_slot <= slot;
      tile_entry <= entry;
      tile_direction_in <= STAGES'(next_random(tile_random));
      tile_read_data <= {next_random(tile_random), next_random(tile_random)};
      for (int j = 0; j < TILES; j++) begin
        tile_row_data[ENTRY_BITS*j +: ENTRY_BITS] <= next_random(tile_random);
      end
    end
  end

  // Driven tile: port checks
  // Entry d of the history is what stood on the west inputs d cycles ago, so
  // its wave is in the chain register (cycle tau) d - 1 cycles ago.
  tile_wave_t        tile_history [TILE_HISTORY];
  logic [STAGES-1:0] tile_direction_last;
  bit                tile_reset_seen;
  int                tile_high_run;
  int                tile_waves;
  int                tile_stale_kinds;
  int                tile_reads;
  int                tile_writes;
  int                tile_direction_changes;
  int                tile_zero_reads;
  int                tile_failures [string];

  task automatic tile_failure(input string rule, input string message);
    if (!tile_failures.exists(rule)) begin
      tile_failures[rule] = 0;
    end
    tile_failures[rule]++;
    report_error($sformatf("driven tile %0d: %s", tile_index, message));
  endtask

  function automatic bit tile_takes_part(input tile_wave_t wave);
    return wave.valid && (wave.kind == KIND_EGRESS || wave.pass <= tile_index);
  endfunction

  function automatic bit tile_uses_rotator(input tile_wave_t wave);
    return tile_takes_part(wave) && (wave.kind == KIND_ROTATE || wave.kind == KIND_MOVE || wave.kind == KIND_PASS);
  endfunction

  always @(negedge clk) begin
    tile_wave_t read_wave;
    tile_wave_t write_wave;
    tile_wave_t loop_wave;
    bit         read_due;
    bit         write_due;

    for (int d = TILE_HISTORY - 1; d > 0; d--) begin
      tile_history[d] = tile_history[d - 1];
    end
    tile_history[0] = '{valid: tile_valid, kind: tile_kind, source: tile_source, pass: tile_pass, slot: tile_slot};

    if (tile_rst_n) begin
      tile_high_run++;
    end else begin
      tile_reset_seen = 1'b1;
      tile_high_run = 0;
    end

    // The tile samples rst_n once more, so its registers leave reset a cycle after the port.
    if (tile_reset_seen && tile_high_run > 2) begin
      if (tile_history[0].valid) begin
        tile_waves++;
      end else if (tile_history[0].kind != KIND_IDLE) begin
        tile_stale_kinds++;
      end

      // Bank read in tau, by ROTATE and EGRESS waves that the tile takes part in
      read_wave = tile_history[1];
      read_due = tile_takes_part(read_wave) && (read_wave.kind == KIND_ROTATE || read_wave.kind == KIND_EGRESS);
      if (tile_read_enable !== read_due) begin
        tile_failure("read", $sformatf("bank_read_enable is %b for a wave with valid %b, kind %0d, pass %0d",
                                       tile_read_enable, read_wave.valid, read_wave.kind, read_wave.pass));
      end else if (read_due && tile_read_address !== {read_wave.slot, read_wave.pass[3:1]}) begin
        tile_failure("read address", $sformatf("bank read of word %02h, expected slot %0d, pass %0d",
                                               tile_read_address, read_wave.slot, read_wave.pass));
      end
      tile_reads += int'(read_due);

      // Bank write in tau + 33, by ROTATE and MOVE waves that the tile takes part in
      write_wave = tile_history[READ_TO_WRITE + 1];
      write_due = tile_takes_part(write_wave) && (write_wave.kind == KIND_ROTATE || write_wave.kind == KIND_MOVE);
      if (tile_write_enable !== write_due) begin
        tile_failure("write", $sformatf("bank_write_enable is %b %0d cycles after a wave with valid %b, kind %0d, pass %0d",
                                        tile_write_enable, READ_TO_WRITE, write_wave.valid, write_wave.kind,
                                        write_wave.pass));
      end else if (write_due && {tile_write_address, tile_write_half} !== {write_wave.slot, write_wave.pass}) begin
        tile_failure("write address", $sformatf("bank write of word %02h half %b, expected slot %0d, pass %0d",
                                                tile_write_address, tile_write_half, write_wave.slot, write_wave.pass));
      end
      tile_writes += int'(write_due);

      // A MOVE writes its element unchanged or negated, and the element that a vectoring
      // wave leaves in the loop is exact zero.
      loop_wave = tile_history[READ_TO_WRITE + 1 + LOOP_CYCLES];
      if (write_due && write_wave.kind == KIND_MOVE && write_wave.source == SOURCE_LOOP
          && loop_wave.valid && loop_wave.kind == KIND_ROTATE && loop_wave.pass == tile_index) begin
        tile_zero_reads++;
        if (tile_write_data !== '0) begin
          tile_failure("zero residual", $sformatf("a MOVE of the residual of a vectoring wave wrote %08h, not zero",
                                                  tile_write_data));
        end
      end

      // Direction bit i is a stage register, loaded at the end of tau + 1 + i
      // by a wave that uses the rotator and held otherwise
      for (int i = 0; i < STAGES; i++) begin
        if (tile_direction_out[i] !== tile_direction_last[i]) begin
          tile_direction_changes++;
          if (!tile_uses_rotator(tile_history[i + 3])) begin
            tile_failure("direction", $sformatf("direction bit %0d changed in a cycle in which no rotator wave loads it", i));
          end
        end
      end
    end
    tile_direction_last = tile_direction_out;
  end

  // Fabric clock domain: AHB-Lite master and hresetn
  always @(posedge hclk) begin
    if (fabric_pulses != fabric_pulses_served) begin
      fabric_pulses_served = fabric_pulses;
      fabric_reset_left = fabric_pulse_length;
    end

    if (fabric_reset_hold || fabric_reset_left > 0) begin
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
      end
      if (address_valid) begin
        ahb_abandoned[address_id] = 1'b1;
        ahb_done[address_id] = 1'b1;
      end
      if (data_valid) begin
        ahb_abandoned[data_id] = 1'b1;
        ahb_done[data_id] = 1'b1;
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      error_first_cycle = 1'b0;
      hresetn <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      other_slave_phase <= 1'b0;
    end else begin
      bit advance;

      hresetn <= 1'b1;
      advance = 1'b1;

      // Responses, only once the slave has been out of reset for a cycle
      if (hresetn) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          report_error("unknown value on ahb_hreadyout or ahb_hresp after reset");
        end
        advance = ahb_hready;
        if (!data_valid && (!ahb_hready || ahb_hresp)) begin
          report_error("the slave answered an IDLE transfer with a wait state or ERROR");
        end
        if (data_valid && data_selected && ahb_hresp && ahb_hready && !error_first_cycle) begin
          report_error($sformatf("ERROR response to access %0d lasted one cycle, not two", data_id));
        end
        if (data_valid && data_selected && !ahb_hresp && error_first_cycle) begin
          report_error($sformatf("ERROR response to access %0d did not hold HRESP in its second cycle", data_id));
        end
        error_first_cycle = data_valid && data_selected && ahb_hresp && !ahb_hready;
        if (ahb_hready && data_valid) begin
          ahb_read_data[data_id] = ahb_hrdata;
          ahb_error[data_id] = data_selected && ahb_hresp;
          ahb_done[data_id] = 1'b1;
        end
      end

      // Next address phase
      if (advance) begin
        data_valid = address_valid;
        data_id = address_id;
        data_selected = address_valid && ahb_queue[address_id].select;
        other_slave_phase <= address_valid && !ahb_queue[address_id].select;
        if (address_valid) begin
          ahb_hwdata <= ahb_queue[address_id].data;
        end
        address_valid = 1'b0;
        if (ahb_issued < ahb_posted) begin
          address_valid = 1'b1;
          address_id = ahb_issued;
          ahb_issued++;
          ahb_hsel <= ahb_queue[address_id].select;
          ahb_haddr <= ahb_queue[address_id].address;
          ahb_hwrite <= ahb_queue[address_id].write;
          ahb_hsize <= ahb_queue[address_id].size;
          ahb_htrans <= HTRANS_NONSEQ;
        end else begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= HTRANS_IDLE;
        end
      end
    end
  end

  // Waiting
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // AHB accesses
  task automatic ahb_post(input bit write, input logic [31:0] address, input logic [31:0] data,
                          input logic [2:0] size, input bit select, output int id);
    if (ahb_posted >= AHB_REQUESTS) begin
      fatal("too many AHB accesses in one run");
    end
    id = ahb_posted;
    ahb_queue[id] = '{write: write, select: select, size: size, address: address, data: data};
    ahb_done[id] = 1'b0;
    ahb_error[id] = 1'b0;
    ahb_abandoned[id] = 1'b0;
    ahb_read_data[id] = '0;
    ahb_posted = id + 1;
  endtask

  task automatic ahb_wait(input int id);
    for (int i = 0; i < AHB_TIMEOUT && !ahb_done[id]; i++) begin
      @(negedge hclk);
    end
    if (!ahb_done[id]) begin
      fatal($sformatf("AHB access %0d to offset %02h hung: no response in %0d hclk cycles",
                      id, ahb_queue[id].address, AHB_TIMEOUT));
    end
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, output bit error);
    int id;
    ahb_post(1'b1, address, data, HSIZE_WORD, 1'b1, id);
    ahb_wait(id);
    error = ahb_error[id] || ahb_abandoned[id];
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, output bit error);
    int id;
    ahb_post(1'b0, address, '0, HSIZE_WORD, 1'b1, id);
    ahb_wait(id);
    data = ahb_read_data[id];
    error = ahb_error[id] || ahb_abandoned[id];
  endtask

  task automatic check_read(input logic [31:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error) begin
      report_error($sformatf("read of %s returned ERROR", name));
    end else if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
    end
  endtask

  task automatic check_write(input logic [31:0] address, input logic [31:0] data, input string name);
    bit error;
    ahb_write(address, data, error);
    if (error) begin
      report_error($sformatf("write of %08h to %s returned ERROR", data, name));
    end
  endtask

  // A core-side register gives ERROR while its reset acknowledgement is pending.
  task automatic read_core(input logic [31:0] address, output logic [31:0] data);
    bit error = 1'b1;
    for (int i = 0; i < CORE_RETRIES && error; i++) begin
      ahb_read(address, data, error);
    end
    if (error) begin
      report_error($sformatf("offset %02h still gives ERROR after %0d reads", address, CORE_RETRIES));
    end
  endtask

  task automatic write_core(input logic [31:0] address, input logic [31:0] data);
    bit error = 1'b1;
    for (int i = 0; i < CORE_RETRIES && error; i++) begin
      ahb_write(address, data, error);
    end
    if (error) begin
      report_error($sformatf("write to offset %02h still gives ERROR after %0d tries", address, CORE_RETRIES));
    end
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size,
                              input string name);
    int id;
    string access = write ? "write to" : "read of";
    ahb_post(write, address, 32'hFFFF_FFFF, size, 1'b1, id);
    ahb_wait(id);
    if (!ahb_error[id]) begin
      report_error($sformatf("%s %s gave OKAY, expected ERROR", access, name));
    end
  endtask

  // Cases
  task automatic load_case(input string name, input bit tail);
    logic [31:0] counts [2];
    string base = {"tests/cases/", name};

    // Unused lines keep an all-ones marker, so a short or missing file is caught.
    counts[0] = '1;
    counts[1] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      load_rows[i] = '1;
      load_blocks[i] = '1;
    end
    $readmemh({base, ".count.hex"}, counts);
    $readmemh({base, ".rows.hex"}, load_rows);
    $readmemh({base, ".blocks.hex"}, load_blocks);

    if (counts[0] == 0 || counts[0] >= MAX_BEATS || counts[1] == 0 || counts[1] >= MAX_BEATS
        || counts[0] % 2 != 0 || counts[1] % BLOCK_BEATS != 0) begin
      fatal($sformatf("%s.count.hex is missing or holds unusable counts (%0h, %0h)", base, counts[0], counts[1]));
    end
    for (int i = 0; i <= counts[0]; i++) begin
      if ((load_rows[i][BEAT_BITS-1:BEAT_BITS-3] != 0) != (i == counts[0])) begin
        fatal($sformatf("%s.rows.hex does not hold %0d beats", base, counts[0]));
      end
    end
    for (int i = 0; i <= counts[1]; i++) begin
      if ((load_blocks[i][BEAT_BITS-1:BEAT_BITS-3] != 0) != (i == counts[1])) begin
        fatal($sformatf("%s.blocks.hex does not hold %0d beats", base, counts[1]));
      end
    end

    for (int i = 0; i < MAX_BEATS; i++) begin
      if (tail) begin
        tail_rows[i] = load_rows[i];
        tail_blocks[i] = load_blocks[i];
      end else begin
        case_rows[i] = load_rows[i];
        case_blocks[i] = load_blocks[i];
      end
    end
    if (tail) begin
      tail_row_beats = counts[0];
      tail_block_beats = counts[1];
    end else begin
      case_row_beats = counts[0];
      case_block_beats = counts[1];
    end
    $display("case %s: %0d ingress beats, %0d egress beats", name, counts[0], counts[1]);
  endtask

  function automatic bit frontal_start(input logic [BEAT_BITS-1:0] beat);
    return beat[256 + 4];
  endfunction

  // Index of the first beat of the next frontal at or after beat index in the case rows.
  function automatic int next_frontal(input int index);
    for (int i = index; i < case_row_beats; i++) begin
      if (i % 2 == 0 && frontal_start(case_rows[i])) begin
        return i;
      end
    end
    return case_row_beats;
  endfunction

  task automatic stream_clear();
    stream_total = 0;
    stream_next = 0;
  endtask

  task automatic stream_append(input bit tail, input int first, input int count);
    if (stream_total + count > MAX_BEATS) begin
      fatal("ingress beats overflow the bench memory");
    end
    for (int i = first; i < first + count; i++) begin
      stream[stream_total] = tail ? tail_rows[i] : case_rows[i];
      stream_total++;
    end
  endtask

  task automatic expect_append(input bit tail);
    int count = tail ? tail_block_beats : case_block_beats;
    if (expect_total + count > MAX_BEATS) begin
      fatal("expected egress beats overflow the bench memory");
    end
    for (int i = 0; i < count; i++) begin
      expect_beats[expect_total + i] = tail ? tail_blocks[i] : case_blocks[i];
    end
    expect_total += count;
  endtask

  task automatic expect_range(input int first, input int count);
    if (expect_total + count > MAX_BEATS) begin
      fatal("expected egress beats overflow the bench memory");
    end
    for (int i = 0; i < count; i++) begin
      expect_beats[expect_total + i] = case_blocks[first + i];
    end
    expect_total += count;
  endtask

  task automatic expect_blocks(input bit tail);
    expect_total = 0;
    egress_index = 0;
    expect_append(tail);
  endtask

  // Runs until every stream beat is taken and every expected egress beat is out,
  // then a while longer to catch extra beats.
  task automatic wait_traffic(input int limit, input string what);
    int waited = 0;
    while ((stream_next < stream_total || s_axis_row_tvalid || egress_index < expect_total) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fatal($sformatf("%s: traffic not finished after %0d core cycles", what, limit));
    end
    core_cycles(200);
  endtask

  task automatic reset_all();
    core_reset_request = 1'b1;
    fabric_reset_hold = 1'b1;
    core_cycles(20);
    @(negedge hclk);
    fabric_reset_hold = 1'b0;
    @(negedge clk);
    core_reset_request = 1'b0;
    core_cycles(40);
  endtask

  // Counters and status after the traffic has finished
  task automatic check_totals(input int rows, input int blocks, input int dropped);
    logic [31:0] data;
    read_core(OFFSET_ROWS_IN, data);
    if (data !== rows) begin
      report_error($sformatf("ROWS_IN reads %0d, expected %0d", data, rows));
    end
    read_core(OFFSET_BLOCKS_OUT, data);
    if (data !== blocks) begin
      report_error($sformatf("BLOCKS_OUT reads %0d, expected %0d", data, blocks));
    end
    read_core(OFFSET_DROPPED, data);
    if (data !== dropped) begin
      report_error($sformatf("DROPPED reads %0d, expected %0d", data, dropped));
    end
    read_core(OFFSET_STATUS, data);
    if ((data & STATUS_MASK) !== 0) begin
      report_error($sformatf("STATUS reads %08h with nothing in flight, expected zero fields", data));
    end
  endtask

  function automatic int block_count(input int beats);
    return beats / BLOCK_BEATS;
  endfunction

  // Case runs. Repeating a case of short frontals keeps many frontals in
  // flight at once, so every frontal entry and block slot gets used.
  task automatic run_case(input string name, input int copies);
    load_case(name, 1'b0);
    reset_all();
    stream_clear();
    expect_total = 0;
    egress_index = 0;
    for (int copy = 0; copy < copies; copy++) begin
      stream_append(1'b0, 0, case_row_beats);
      expect_append(1'b0);
    end
    ingress_enable = 1'b1;
    wait_traffic(30000, name);
    check_totals(copies * case_row_beats / 2, copies * block_count(case_block_beats), 0);
  endtask

  // Parked-row cases
  // Each case reaches its situation only if certain rows launch in exact cycles, which a
  // timing change can move. The ingress takes beat 0 of the next row in the launch cycle of a
  // row's first wave, so these cycles are seen at the ports, and each case checks its own.
  function automatic int first_launch(input int row);
    return accept_cycle[2 * row + 2];
  endfunction

  function automatic logic [3:0] case_lead(input int row);
    return case_rows[2 * row][259:256];
  endfunction

  // The first row moves, and the second row with its leading column parks until the writeback
  // rule lets it relaunch, 34 cycles after the move. The first row leading one column lower
  // must launch exactly 33 cycles after that relaunch, so that the word rule parks it.
  task automatic check_parked_move();
    int lower = -1;
    int offset;
    for (int row = case_row_beats / 2 - 2; row > 1; row--) begin
      if (case_lead(row) == case_lead(0) - 4'd1) begin
        lower = row;
      end
    end
    if (lower < 0 || case_lead(1) != case_lead(0)) begin
      report_error("parked_move: the case has no second row at the first row's column or no row one column lower");
      return;
    end
    offset = first_launch(lower) - first_launch(0);
    $display("parked_move: row %0d, leading at %0d, launched %0d cycles after the first row", lower,
             case_lead(lower), offset);
    if (offset != LOOP_CYCLES + READ_TO_WRITE) begin
      report_error($sformatf("parked_move: row %0d launched %0d cycles after the first row, not %0d, so the word rule does not park it",
                             lower, offset, LOOP_CYCLES + READ_TO_WRITE));
    end
  endtask

  // The stale link forms inside the sequencer on one schedule of the full residual entries,
  // which no port shows. The first launches of the third frontal's rows do show, and must be
  // those of that schedule, counted from the case's first launch at 16 tiles.
  task automatic check_parked_links();
    int expected [] = '{318, 322, 326, 330, 335, 339, 343, 349, 353, 357, 361, 365, 369, 373, 378, 384,
                        388, 392, 396};
    int starts = 0;
    int first = -1;
    int changed = 0;
    int moved = -1;
    for (int row = 0; row < case_row_beats / 2 && first < 0; row++) begin
      if (frontal_start(case_rows[2 * row])) begin
        starts++;
        if (starts == 3) begin
          first = row;
        end
      end
    end
    if (TILES != 16 || first < 0 || 2 * (first + expected.size()) >= case_row_beats
        || frontal_start(case_rows[2 * (first + expected.size())]) !== 1'b1) begin
      report_error($sformatf("parked_links: the case does not hold the third frontal of %0d rows at %0d tiles that the check expects",
                             expected.size(), TILES));
      return;
    end
    foreach (expected[position]) begin
      if (first_launch(first + position) - first_launch(0) != expected[position]) begin
        changed++;
        if (moved < 0) begin
          moved = position;
        end
      end
    end
    $display("parked_links: %0d of %0d first launches of the third frontal moved from the schedule", changed,
             expected.size());
    if (changed != 0) begin
      report_error($sformatf("parked_links: row %0d launched %0d cycles after the first row, not %0d, so the stale link may not form",
                             first + moved, first_launch(first + moved) - first_launch(0), expected[moved]));
    end
  endtask

  // Bench workload and throughput
  task automatic run_workload();
    int frontals = 0;
    int first_block;
    int last_block;
    int rows;
    int cycles;
    int starts [MAX_BEATS];
    int reads;
    int fewest_reads = BLOCK_BEATS;
    int most_reads = 0;
    int index;
    int gap;
    int shortest_gap = -1;
    logic [31:0] data;

    load_case("workload", 1'b0);
    for (int i = 0; i < case_row_beats; i += 2) begin
      if (frontal_start(case_rows[i])) begin
        starts[frontals] = i;
        frontals++;
      end
    end
    starts[frontals] = case_row_beats;

    reset_all();
    stream_clear();
    stream_append(1'b0, 0, case_row_beats);
    expect_blocks(1'b0);
    ingress_enable = 1'b1;
    while (ingress_accepted < case_row_beats / 2) begin
      @(negedge clk);
    end
    read_core(OFFSET_STATUS, data);
    $display("STATUS in mid-workload: %08h", data);
    if (data[0] !== 1'b1 || data[31:16] == 0 || data[31:16] > ROWS || data[7:4] == 0 || data[7:4] > FRONTALS) begin
      report_error($sformatf("STATUS reads %08h in mid-workload, expected busy, 1 to %0d rows and 1 to %0d frontals",
                             data, ROWS, FRONTALS));
    end
    wait_traffic(30000, "workload");
    check_totals(case_row_beats / 2, block_count(case_block_beats), 0);

    // EGRESS reads per block, one per R row
    // Rows that shared a bank word's read would leave back to back, so only rows whose beat 0
    // comes after a read gap are counted. This holds only while TREADY stays high.
    if (egress_ready_mode != READY_ALWAYS) begin
      fatal("the EGRESS read count needs TREADY held high");
    end
    for (int block = 0; block < block_count(case_block_beats); block++) begin
      reads = 0;
      for (int row = 0; row < TILES; row++) begin
        index = block * BLOCK_BEATS + 2 * row;
        gap = index == 0 ? EGRESS_READ_GAP : egress_cycle[index] - egress_cycle[index - 1];
        if (gap >= EGRESS_READ_GAP) begin
          reads++;
        end
        if (index > 0 && (shortest_gap < 0 || gap < shortest_gap)) begin
          shortest_gap = gap;
        end
      end
      if (reads < fewest_reads) begin
        fewest_reads = reads;
      end
      if (reads > most_reads) begin
        most_reads = reads;
      end
      if (reads != BLOCK_READS) begin
        report_error($sformatf("block %0d took %0d EGRESS reads at the egress port, expected %0d, one per R row",
                               block, reads, BLOCK_READS));
      end
    end
    $display("EGRESS reads: %0d blocks, %0d to %0d reads per block, shortest gap before an R row %0d cycles",
             block_count(case_block_beats), fewest_reads, most_reads, shortest_gap);

    // The window skips the first and last quarter of the frontals to leave out
    // pipeline fill and drain.
    if (frontals < 4) begin
      fatal($sformatf("the workload has %0d frontals, too few for a measured window", frontals));
    end
    first_block = frontals / 4;
    last_block = frontals - frontals / 4;
    rows = (starts[last_block] - starts[first_block]) / 2;
    cycles = egress_cycle[last_block * BLOCK_BEATS] - egress_cycle[first_block * BLOCK_BEATS];
    $display("window: blocks %0d to %0d, %0d rows in %0d core cycles; ingress took them in %0d cycles",
             first_block, last_block, rows, cycles,
             accept_cycle[starts[last_block]] - accept_cycle[starts[first_block]]);
    $display("FIGURE row_cycles %0.2f", real'(cycles) / real'(rows));
    $display("FIGURE tiles %0d", TILES);
  endtask

  // Workload under backpressure and ingress stalls
  task automatic run_stalls();
    int accepted;
    int quiet = 0;
    logic [31:0] data;

    load_case("workload", 1'b0);
    reset_all();
    stream_clear();
    expect_blocks(1'b0);
    stream_append(1'b0, 0, case_row_beats);
    for (int copy = 1; copy < 3; copy++) begin
      stream_append(1'b0, 0, case_row_beats);
      expect_append(1'b0);
    end
    ingress_gap_percent = 3;
    ingress_gap_max = 200;
    ingress_enable = 1'b1;

    // Egress held until every slot holds a finished block and admission stops
    egress_ready_mode = READY_NEVER;
    while (quiet < 1500 && core_cycle < 60000) begin
      accepted = ingress_accepted;
      @(negedge clk);
      quiet = ingress_accepted == accepted && ingress_gap == 0 ? quiet + 1 : 0;
    end
    read_core(OFFSET_STATUS, data);
    $display("STATUS with the egress held: %08h after %0d of %0d ingress beats, core cycle %0d",
             data, ingress_accepted, stream_total, core_cycle);
    if (data[0] !== 1'b1 || data[12:8] !== 5'(SLOTS) || data[7:4] > FRONTALS) begin
      report_error($sformatf("STATUS reads %08h with the egress held, expected busy and %0d blocks waiting",
                             data, SLOTS));
    end
    if (ingress_accepted >= stream_total) begin
      report_error("the ingress took every beat while all block slots were full");
    end

    egress_ready_mode = READY_STRETCHES;
    wait_traffic(80000, "stalls");
    egress_ready_mode = READY_ALWAYS;
    $display("ingress stalls: %0d mid-row, %0d mid-frontal", mid_row_stalls, mid_frontal_stalls);
    if (mid_row_stalls == 0 || mid_frontal_stalls == 0) begin
      report_error("the run did not stall the ingress both mid-row and mid-frontal");
    end
    check_totals(3 * case_row_beats / 2, 3 * block_count(case_block_beats), 0);
  endtask

  // STATUS polled until the traffic is done, keeping the peaks
  task automatic watch_status(input int limit, input string what, inout int peak_rows, inout int peak_frontals);
    logic [31:0] data;
    int start = core_cycle;
    while (stream_next < stream_total || s_axis_row_tvalid || egress_index < expect_total) begin
      if (core_cycle - start > limit) begin
        fatal($sformatf("%s: traffic not finished after %0d core cycles", what, limit));
      end
      read_core(OFFSET_STATUS, data);
      if (data[31:16] > ROWS || data[7:4] > FRONTALS || data[12:8] > SLOTS) begin
        report_error($sformatf("STATUS reads %08h, beyond the table sizes", data));
      end
      if (data[31:16] > peak_rows) begin
        peak_rows = data[31:16];
      end
      if (data[7:4] > peak_frontals) begin
        peak_frontals = data[7:4];
      end
    end
  endtask

  // Dense, shuffled and move-heavy frontals with long-carry data. The egress is
  // held while the first half of the rows arrives, so finished blocks pile up
  // while rows park. A row table that never holds more rows than the residual
  // buffer has entries shows that the run did not make rows park.
  task automatic run_random_stress();
    int peak_rows = 0;
    int peak_frontals = 0;

    load_case("random_stress", 1'b0);
    reset_all();
    stream_clear();
    stream_append(1'b0, 0, case_row_beats);
    expect_blocks(1'b0);
    ingress_gap_percent = 4;
    ingress_gap_max = 60;
    ingress_enable = 1'b1;

    // Egress held until half the rows are in
    egress_ready_mode = READY_NEVER;
    while (ingress_accepted < case_row_beats / 2 && core_cycle < 30000) begin
      @(negedge clk);
    end
    egress_ready_mode = READY_RANDOM;
    egress_ready_percent = 40;
    watch_status(40000, "random_stress", peak_rows, peak_frontals);
    core_cycles(200);

    $display("peak STATUS: %0d rows in the table, %0d frontals in flight", peak_rows, peak_frontals);
    if (peak_rows <= ENTRIES) begin
      report_error($sformatf("the row table held at most %0d rows, so few rows can have parked", peak_rows));
    end
    check_totals(case_row_beats / 2, block_count(case_block_beats), 0);
  endtask

  // Port rules of the driven tile, at the first, a middle and the last
  // index. The array stays idle after its reset.
  task automatic run_tile_ports();
    logic [3:0] indices [3] = '{4'd0, 4'(TILES / 2 + 1), 4'(TILES - 1)};

    reset_all();
    tile_driven = 1'b1;
    foreach (indices[phase]) begin
      tile_reset_request = 1'b1;
      tile_index = indices[phase];
      tile_parked = '0;
      core_cycles(8);
      tile_reset_request = 1'b0;
      core_cycles(4);
      tile_traffic = 1'b1;
      core_cycles(TILE_WAVE_CYCLES);
      tile_traffic = 1'b0;
      core_cycles(TILE_HISTORY + 10);
    end

    $display("driven tile: %0d waves, %0d cycles with a kind but no wave, %0d bank reads, %0d bank writes, %0d direction bit changes, %0d vectoring residuals read back",
             tile_waves, tile_stale_kinds, tile_reads, tile_writes, tile_direction_changes, tile_zero_reads);
    foreach (tile_failures[rule]) begin
      $display("driven tile: %0d failures of the %s rule", tile_failures[rule], rule);
    end
    if (tile_stale_kinds == 0 || tile_reads == 0 || tile_writes == 0 || tile_direction_changes == 0
        || tile_zero_reads == 0) begin
      report_error("the driven tile's checks saw no traffic");
    end
  endtask

  // Core reset alone
  task automatic core_reset_checks();
    logic [31:0] data;
    bit error;

    ahb_read(OFFSET_CONTROL, data, error);
    if (!error) begin
      report_error("read of CONTROL gave OKAY while the core is in reset");
    end
    ahb_write(OFFSET_CONTROL, PAUSE_ADMISSION, error);
    if (!error) begin
      report_error("write to CONTROL gave OKAY while the core is in reset");
    end
    check_write(OFFSET_SCRATCH, 32'h0BAD_F00D, "SCRATCH during a core reset");
    check_read(OFFSET_SCRATCH, '1, 32'h0BAD_F00D, "SCRATCH during a core reset");
    check_read(OFFSET_ID, '1, ID_VALUE, "ID during a core reset");
  endtask

  task automatic run_core_reset();
    int waited = 0;
    int first_frontal_beats;
    int cut_frontal_beats;
    int accepted;
    logic [31:0] data;

    load_case("workload", 1'b0);
    load_case("reset_tail", 1'b1);
    reset_all();
    stream_clear();
    stream_append(1'b0, 0, case_row_beats);
    expect_blocks(1'b0);
    ingress_enable = 1'b1;

    // Hold the egress in the middle of the first block, then wait for the
    // ingress to be inside a frontal.
    while (egress_index < 3 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    egress_ready_mode = READY_NEVER;
    while (!(s_axis_row_tvalid && held_index % 2 == 0 && !frontal_start(stream[held_index])) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fatal("the workload never reached the middle of a block and a frontal");
    end

    // Reset in mid-frontal and mid-block. The held beat and the rest of its
    // frontal are offered from the first cycle after reset and must be dropped.
    $display("first core reset: ingress beat %0d held, egress beat %0d of %0d out",
             held_index, egress_index, expect_total);
    stream_total = next_frontal(stream_next);
    core_reset_request = 1'b1;
    core_cycles(RESET_LATENCY + 2);
    expect_total = egress_index;
    egress_ready_mode = READY_ALWAYS;
    core_cycles(20);
    core_reset_checks();
    core_cycles(10);
    core_reset_request = 1'b0;
    wait_traffic(2000, "beats after the first core reset");
    read_core(OFFSET_CONTROL, data);
    if ((data & CONTROL_MASK) !== 0) begin
      report_error($sformatf("CONTROL reads %08h after a core reset, expected 0", data));
    end
    read_core(OFFSET_DROPPED, data);
    $display("first reset: %0d beats offered after it, DROPPED %0d", expected_drops, data);
    if (data !== expected_drops) begin
      report_error($sformatf("DROPPED reads %0d after the first core reset, expected %0d", data, expected_drops));
    end

    // Reset between the two beats of a row
    stream_clear();
    stream_append(1'b1, 0, 1);
    core_cycles(20);
    if (stream_next != 1 || s_axis_row_tvalid) begin
      fatal("the first beat of the reset tail was not taken");
    end
    first_frontal_beats = 2;
    while (first_frontal_beats < tail_row_beats && !frontal_start(tail_rows[first_frontal_beats])) begin
      first_frontal_beats += 2;
    end
    ingress_enable = 1'b0;
    core_reset_request = 1'b1;
    stream_append(1'b1, 1, first_frontal_beats - 1);
    core_cycles(20);
    expect_total = 0;
    egress_index = 0;
    for (int copy = 0; copy < 4; copy++) begin
      stream_append(1'b1, 0, tail_row_beats);
      expect_append(1'b1);
    end
    core_reset_checks();
    core_reset_request = 1'b0;
    ingress_enable = 1'b1;
    wait_traffic(30000, "reset tail");
    check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL after the second core reset");
    check_totals(4 * tail_row_beats / 2, 4 * block_count(tail_block_beats), first_frontal_beats - 1);

    // Short resets under a dense frontal, each followed at once by a new
    // frontal. The new frontal takes the lowest free slot, the one the lost
    // frontal had, so any launch history kept across the reset would meet it.
    load_case("reset_restart", 1'b0);
    cut_frontal_beats = next_frontal(2);

    // The offsets step by 41 cycles so that the reset meets the 34-cycle
    // pass rhythm of the dense frontal at a different phase each time.
    for (int offset = 150; offset < 480; offset += 41) begin
      stream_clear();
      stream_append(1'b0, 0, cut_frontal_beats);
      accepted = ingress_accepted;
      while (ingress_accepted == accepted) begin
        @(negedge clk);
      end
      core_cycles(offset);
      if (stream_next >= stream_total) begin
        fatal("the dense frontal was taken whole before its short reset");
      end
      stream_total = stream_next;
      core_reset_request = 1'b1;
      core_cycles(3);
      core_reset_request = 1'b0;
      expect_total = 0;
      egress_index = 0;
      expect_range(BLOCK_BEATS, BLOCK_BEATS);
      stream_append(1'b0, cut_frontal_beats, case_row_beats - cut_frontal_beats);
      wait_traffic(20000, "frontal after a short core reset");
      check_totals((case_row_beats - cut_frontal_beats) / 2, 1, expected_drops);
    end
  endtask

  // Fabric reset alone, and a short core reset under a pending register write
  task automatic wait_data_phase(input int id);
    int waited = 0;
    while (!(data_valid && data_id == id) && !ahb_done[id] && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    if (!(data_valid && data_id == id)) begin
      fatal($sformatf("AHB access %0d never reached its data phase", id));
    end
  endtask

  task automatic fabric_pulse(input int cycles);
    @(negedge hclk);
    fabric_pulse_length = cycles;
    fabric_pulses++;
  endtask

  task automatic wait_fabric_released();
    fabric_cycles(1);
    while (fabric_reset_left > 0 || fabric_pulses != fabric_pulses_served) begin
      @(negedge hclk);
    end
  endtask

  task automatic run_fabric_reset();
    int first;
    int second;
    int sent;
    logic [31:0] data;
    bit error;

    load_case("workload", 1'b0);
    load_case("reset_tail", 1'b1);
    reset_all();
    stream_clear();
    stream_append(1'b0, 0, case_row_beats);
    expect_blocks(1'b0);
    ingress_enable = 1'b1;
    while (egress_index < 2) begin
      @(negedge clk);
    end

    // hresetn during a CONTROL write, then a CONTROL write in the first hclk
    // cycle after it. The first write rewrites the value in force, so either
    // outcome leaves the streams alone.
    ahb_post(1'b1, OFFSET_CONTROL, 32'h0, HSIZE_WORD, 1'b1, first);
    wait_data_phase(first);
    ahb_post(1'b1, OFFSET_CONTROL, PAUSE_EGRESS, HSIZE_WORD, 1'b1, second);
    fabric_pulse_length = 1;
    fabric_pulses++;
    ahb_wait(second);
    if (ahb_error[second] || ahb_abandoned[second]) begin
      report_error("CONTROL write in the first hclk cycle after hresetn did not end OKAY");
    end
    check_read(OFFSET_CONTROL, CONTROL_MASK, PAUSE_EGRESS, "CONTROL after the write in the first cycle");
    core_cycles(10);
    sent = egress_index;
    core_cycles(300);
    if (egress_index != sent) begin
      report_error($sformatf("%0d egress beats left while CONTROL paused the egress", egress_index - sent));
    end

    // The core keeps its configuration through a fabric reset
    check_write(OFFSET_SCRATCH, 32'h1357_9BDF, "SCRATCH");
    fabric_pulse(3);
    wait_fabric_released();
    check_read(OFFSET_SCRATCH, '1, 32'h0, "SCRATCH after hresetn");
    check_read(OFFSET_CONTROL, CONTROL_MASK, PAUSE_EGRESS, "CONTROL after hresetn");
    check_write(OFFSET_CONTROL, 32'h0, "CONTROL");

    // SCRATCH write in the first hclk cycle after hresetn
    @(negedge hclk);
    ahb_post(1'b1, OFFSET_SCRATCH, 32'hCAFE_0042, HSIZE_WORD, 1'b1, second);
    fabric_pulse_length = 2;
    fabric_pulses++;
    ahb_wait(second);
    if (ahb_error[second] || ahb_abandoned[second]) begin
      report_error("SCRATCH write in the first hclk cycle after hresetn did not end OKAY");
    end
    check_read(OFFSET_SCRATCH, '1, 32'hCAFE_0042, "SCRATCH after the write in the first cycle");

    wait_traffic(30000, "workload across fabric resets");
    check_totals(case_row_beats / 2, block_count(case_block_beats), 0);

    // Two-cycle core reset while a CONTROL write waits for the core. The
    // write sets pause admission, so a TREADY fall before the reset can act
    // shows that the core performed it. A write performed before the reset
    // must not be performed again after it, and one that ended with ERROR
    // must not take effect.
    for (int offset = 0; offset <= 12; offset += 3) begin
      bit idle_ready;
      bit performed;
      string response;
      string effect;

      ahb_post(1'b1, OFFSET_CONTROL, PAUSE_ADMISSION, HSIZE_WORD, 1'b1, first);
      wait_data_phase(first);
      @(negedge clk);
      idle_ready = s_axis_row_tready;
      performed = 1'b0;
      for (int i = 0; i < offset + 3; i++) begin
        if (i == offset) begin
          core_reset_request = 1'b1;
        end
        @(negedge clk);
        performed |= idle_ready && !s_axis_row_tready;
      end
      core_reset_request = 1'b0;
      ahb_wait(first);
      read_core(OFFSET_CONTROL, data);
      response = ahb_error[first] ? "ERROR" : "OKAY";
      effect = performed ? "performed" : "not performed";
      $display("core reset %0d cycles into a CONTROL write: %s, %s before the reset, CONTROL then reads %08h",
               offset, response, effect, data);
      if (!idle_ready) begin
        report_error("s_axis_row_tready is low on an idle, unpaused ingress");
      end
      if (ahb_error[first] && (data & CONTROL_MASK) != 0) begin
        report_error("a CONTROL write that ended with ERROR took effect");
      end
      if (performed && (data & CONTROL_MASK) != 0) begin
        report_error("a CONTROL write performed before a core reset was performed again after it");
      end
      if ((data & CONTROL_MASK) != 0 && (data & CONTROL_MASK) != PAUSE_ADMISSION) begin
        report_error($sformatf("CONTROL reads %08h after the interrupted write", data));
      end
      write_core(OFFSET_CONTROL, 32'h0);
      check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL");
    end

    // The core still works after the short resets
    stream_clear();
    stream_append(1'b1, 0, tail_row_beats);
    expect_blocks(1'b1);
    wait_traffic(30000, "reset tail");
    check_totals(tail_row_beats / 2, block_count(tail_block_beats), 0);
  endtask

  // STATUS with beat 0 of a row taken and beat 1 not. The row has not been admitted, so every
  // field reads zero. The port checks on both sides of the reads show that the ingress held this
  // state while the core answered them.
  task automatic check_waiting_row(input int accepted, input bit offered, input string state);
    logic [31:0] status;
    logic [31:0] rows;
    logic [31:0] dropped;

    if (ingress_accepted != accepted + 1 || s_axis_row_tvalid !== offered || (offered && held_index != 1)
        || egress_index != 0 || m_axis_r_tvalid !== 1'b0) begin
      report_error($sformatf("%s: %0d ingress beats taken, TVALID %b on beat %0d, %0d egress beats, so the ingress does not hold beat 0 alone",
                             state, ingress_accepted - accepted, s_axis_row_tvalid, held_index, egress_index));
      return;
    end

    read_core(OFFSET_STATUS, status);
    read_core(OFFSET_ROWS_IN, rows);
    read_core(OFFSET_DROPPED, dropped);
    $display("STATUS with a row waiting at the ingress, %s: %08h", state, status);

    if (ingress_accepted != accepted + 1 || s_axis_row_tvalid !== offered || egress_index != 0) begin
      report_error($sformatf("%s: the ingress took %0d beats or the egress sent %0d while the registers were read",
                             state, ingress_accepted - accepted - 1, egress_index));
    end
    if ((status & STATUS_MASK) !== 0) begin
      report_error($sformatf("%s: STATUS reads %08h with only a row waiting at the ingress, expected not busy and zero counts",
                             state, status));
    end
    if (rows !== 0 || dropped !== 0) begin
      report_error($sformatf("%s: ROWS_IN reads %0d and DROPPED %0d with the row not admitted, expected 0 and 0",
                             state, rows, dropped));
    end
  endtask

  // STATUS around a lone frontal's completion and its block's last beat
  // A read returns a value that STATUS held, so from the frontal's admission until its block has been
  // sent the frontal is counted once, in flight or waiting, and busy is set whenever a field is not zero.
  // The reads are swept over the cycle in which the frontal finishes and the cycle in which the last
  // beat leaves, since a field that moves a cycle after the others shows only there.
  task automatic check_status_fields(input logic [31:0] data, input bit counted, input string when);
    if ((data[7:4] != 0 || data[12:8] != 0 || data[31:16] != 0) && data[0] !== 1'b1) begin
      report_error($sformatf("STATUS reads %08h %s: a field is not zero with busy clear", data, when));
    end
    if (counted && data[7:4] + data[12:8] != 1) begin
      report_error($sformatf("STATUS reads %08h %s: the frontal is counted %0d times in flight or waiting, expected once",
                             data, when, data[7:4] + data[12:8]));
    end
  endtask

  task automatic run_status();
    logic [31:0] data;
    int row_beats;
    int target;
    int start;
    int id;

    load_case("short_frontal", 1'b0);
    reset_all();
    stream_clear();
    expect_total = 0;
    egress_index = 0;
    row_beats = next_frontal(2);
    ingress_enable = 1'b1;

    for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
      // Completion, with the block held
      egress_ready_mode = READY_NEVER;
      target = ingress_accepted + row_beats;
      stream_append(1'b0, 0, row_beats);
      expect_range(0, BLOCK_BEATS);
      start = core_cycle;
      while (ingress_accepted < target) begin
        if (core_cycle - start > 2000) begin
          fatal("status: the frontal's row was not taken");
        end
        @(negedge clk);
      end
      core_cycles(STATUS_FIRST_READ + offset % 24);
      read_core(OFFSET_STATUS, data);
      check_status_fields(data, 1'b1, $sformatf("%0d cycles after the row", STATUS_FIRST_READ + offset % 24));

      // Last beat, with R row 0 held until both its beats are ready and let go after the read is posted
      egress_ready_mode = READY_ALWAYS;
      start = core_cycle;
      while (egress_index < expect_total - 2) begin
        if (core_cycle - start > 2000) begin
          fatal("status: the block did not reach R row 0");
        end
        @(negedge clk);
      end
      egress_ready_mode = READY_NEVER;
      while (!m_axis_r_tvalid) begin
        if (core_cycle - start > 2000) begin
          fatal("status: R row 0 was not presented");
        end
        @(negedge clk);
      end
      core_cycles(STATUS_UPPER_WAIT);
      ahb_post(1'b0, OFFSET_STATUS, '0, HSIZE_WORD, 1'b1, id);
      core_cycles(offset % 12);
      egress_ready_mode = READY_ALWAYS;
      ahb_wait(id);
      if (ahb_error[id]) begin
        report_error("status: a STATUS read ended with ERROR");
      end
      check_status_fields(ahb_read_data[id], 1'b0, $sformatf("as the last beat was let go %0d cycles after the read", offset % 12));
      while (egress_index < expect_total) begin
        if (core_cycle - start > 2000) begin
          fatal("status: the last beat was not taken");
        end
        @(negedge clk);
      end
    end
    core_cycles(200);
    check_totals(STATUS_OFFSETS * row_beats / 2, STATUS_OFFSETS, 0);
  endtask

  // Registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] config_value;
    logic [31:0] offsets [8];
    logic [31:0] values [8];
    logic [31:0] unmapped [8];
    int ids [64];
    int accepted;
    int sent;
    bit error;

    load_case("short_frontal", 1'b0);
    reset_all();

    // Reset values
    check_read(OFFSET_ID, '1, ID_VALUE, "ID");
    check_read(OFFSET_SCRATCH, '1, 32'h0, "SCRATCH");
    check_read(OFFSET_CONFIG, CONFIG_MASK, CONFIG_VALUE, "CONFIG");
    check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL");
    check_read(OFFSET_STATUS, STATUS_MASK, 32'h0, "STATUS");
    check_read(OFFSET_DROPPED, '1, 32'h0, "DROPPED");
    check_read(OFFSET_ROWS_IN, '1, 32'h0, "ROWS_IN");
    check_read(OFFSET_BLOCKS_OUT, '1, 32'h0, "BLOCKS_OUT");
    ahb_read(OFFSET_CONFIG, config_value, error);

    // SCRATCH patterns
    foreach (values[i]) begin
      values[i] = next_random(test_random);
    end
    values[0] = 32'hFFFF_FFFF;
    values[1] = 32'hA5A5_5A5A;
    values[2] = 32'h5A5A_A5A5;
    foreach (values[i]) begin
      check_write(OFFSET_SCRATCH, values[i], "SCRATCH");
      check_read(OFFSET_SCRATCH, '1, values[i], "SCRATCH");
    end

    // Back-to-back walking ones
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ahb_post(1'b1, OFFSET_SCRATCH, 32'h1 << bit_index, HSIZE_WORD, 1'b1, ids[2 * bit_index]);
      ahb_post(1'b0, OFFSET_SCRATCH, '0, HSIZE_WORD, 1'b1, ids[2 * bit_index + 1]);
    end
    ahb_wait(ids[63]);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (ahb_error[ids[2 * bit_index]] || ahb_error[ids[2 * bit_index + 1]]
          || ahb_read_data[ids[2 * bit_index + 1]] !== 32'h1 << bit_index) begin
        report_error($sformatf("back-to-back SCRATCH write and read of bit %0d gave %08h", bit_index,
                               ahb_read_data[ids[2 * bit_index + 1]]));
      end
    end

    // CONTROL
    for (int value = 3; value >= 0; value--) begin
      check_write(OFFSET_CONTROL, value, "CONTROL");
      check_read(OFFSET_CONTROL, CONTROL_MASK, value, "CONTROL");
    end

    // Read-only registers keep their value under writes
    scratch = 32'h2468_ACE0;
    check_write(OFFSET_SCRATCH, scratch, "SCRATCH");
    offsets = '{OFFSET_ID, OFFSET_CONFIG, OFFSET_STATUS, OFFSET_DROPPED,
                OFFSET_ROWS_IN, OFFSET_BLOCKS_OUT, OFFSET_ID, OFFSET_CONFIG};
    values = '{ID_VALUE, config_value, 32'h0, 32'h0, 32'h0, 32'h0, ID_VALUE, config_value};
    for (int i = 0; i < 6; i++) begin
      ahb_write(offsets[i], 32'hFFFF_FFFF, error);
      ahb_write(offsets[i], 32'h0, error);
      check_read(offsets[i], i == 2 ? STATUS_MASK : 32'hFFFF_FFFF, values[i],
                 $sformatf("read-only offset %02h after writes", offsets[i]));
    end
    check_read(OFFSET_SCRATCH, '1, scratch, "SCRATCH after writes to read-only registers");
    check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL after writes to read-only registers");

    // Unmapped offsets
    unmapped = '{32'h0C, 32'h24, 32'h28, 32'h2C, 32'h30, 32'h34, 32'h38, 32'h3C};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], HSIZE_WORD, $sformatf("unmapped offset %02h", unmapped[i]));
      expect_error(1'b1, unmapped[i], HSIZE_WORD, $sformatf("unmapped offset %02h", unmapped[i]));
    end

    // Byte and halfword transfers
    offsets = '{OFFSET_ID, OFFSET_SCRATCH, OFFSET_CONTROL, OFFSET_STATUS,
                OFFSET_ID, OFFSET_SCRATCH, OFFSET_CONTROL, OFFSET_DROPPED};
    foreach (offsets[i]) begin
      expect_error(1'b0, offsets[i], i < 4 ? HSIZE_BYTE : HSIZE_HALFWORD,
                   $sformatf("offset %02h with HSIZE %0d", offsets[i], i < 4 ? 0 : 1));
      expect_error(1'b1, offsets[i], i < 4 ? HSIZE_BYTE : HSIZE_HALFWORD,
                   $sformatf("offset %02h with HSIZE %0d", offsets[i], i < 4 ? 0 : 1));
    end
    check_read(OFFSET_SCRATCH, '1, scratch, "SCRATCH after ERROR writes");
    check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL after ERROR writes");

    // Transfers addressed to another slave are ignored
    ahb_post(1'b1, OFFSET_SCRATCH, 32'h0, HSIZE_WORD, 1'b0, ids[0]);
    ahb_post(1'b1, OFFSET_CONTROL, 32'h3, HSIZE_WORD, 1'b0, ids[1]);
    ahb_wait(ids[1]);
    check_read(OFFSET_SCRATCH, '1, scratch, "SCRATCH after a write with HSEL low");
    check_read(OFFSET_CONTROL, CONTROL_MASK, 32'h0, "CONTROL after a write with HSEL low");

    // Mixed back-to-back accesses, ERROR included
    ahb_post(1'b1, OFFSET_SCRATCH, 32'h7777_1111, HSIZE_WORD, 1'b1, ids[0]);
    ahb_post(1'b0, 32'h24, '0, HSIZE_WORD, 1'b1, ids[1]);
    ahb_post(1'b0, OFFSET_SCRATCH, '0, HSIZE_WORD, 1'b1, ids[2]);
    ahb_post(1'b1, OFFSET_CONTROL, PAUSE_EGRESS, HSIZE_WORD, 1'b1, ids[3]);
    ahb_post(1'b0, OFFSET_CONTROL, '0, HSIZE_WORD, 1'b1, ids[4]);
    ahb_post(1'b0, OFFSET_ID, '0, HSIZE_WORD, 1'b1, ids[5]);
    ahb_post(1'b1, OFFSET_CONTROL, 32'h0, HSIZE_WORD, 1'b1, ids[6]);
    ahb_post(1'b0, OFFSET_CONTROL, '0, HSIZE_WORD, 1'b1, ids[7]);
    ahb_wait(ids[7]);
    if (ahb_error[ids[0]] || !ahb_error[ids[1]] || ahb_error[ids[2]] || ahb_read_data[ids[2]] !== 32'h7777_1111
        || ahb_error[ids[3]] || ahb_error[ids[4]] || (ahb_read_data[ids[4]] & CONTROL_MASK) !== PAUSE_EGRESS
        || ahb_error[ids[5]] || ahb_read_data[ids[5]] !== ID_VALUE
        || ahb_error[ids[6]] || ahb_error[ids[7]] || (ahb_read_data[ids[7]] & CONTROL_MASK) !== 0) begin
      report_error("a sequence of back-to-back accesses gave a wrong response or value");
    end

    // Pause admission stops the ingress. Only beat 0 of the first row is offered for now.
    stream_clear();
    stream_append(1'b0, 0, case_row_beats);
    expect_blocks(1'b0);
    check_write(OFFSET_CONTROL, PAUSE_ADMISSION, "CONTROL");
    core_cycles(10);
    accepted = ingress_accepted;
    stream_total = 1;
    ingress_enable = 1'b1;
    core_cycles(300);
    if (ingress_accepted != accepted) begin
      report_error($sformatf("the ingress took %0d beats while admission was paused", ingress_accepted - accepted));
    end

    // Row waiting at the ingress, its beat 1 held back first by the source and then by a pause
    check_write(OFFSET_CONTROL, 32'h0, "CONTROL");
    core_cycles(10);
    check_waiting_row(accepted, 1'b0, "beat 1 not offered");
    check_write(OFFSET_CONTROL, PAUSE_ADMISSION, "CONTROL");
    core_cycles(10);
    stream_total = case_row_beats;
    core_cycles(10);
    check_waiting_row(accepted, 1'b1, "beat 1 held by the pause");

    // Pause egress holds the finished blocks
    check_write(OFFSET_CONTROL, PAUSE_EGRESS, "CONTROL");
    core_cycles(3000);
    if (egress_index != 0) begin
      report_error($sformatf("%0d egress beats left while the egress was paused", egress_index));
    end
    if (stream_next != stream_total || s_axis_row_tvalid) begin
      report_error("the ingress did not take the case while only the egress was paused");
    end
    read_core(OFFSET_STATUS, data);
    $display("STATUS with the egress paused: %08h", data);
    if (data[0] !== 1'b1 || data[12:8] !== 5'(block_count(case_block_beats)) || data[31:16] !== 0) begin
      report_error($sformatf("STATUS reads %08h with %0d finished blocks held, expected busy, %0d blocks waiting, no rows",
                             data, block_count(case_block_beats), block_count(case_block_beats)));
    end
    check_read(OFFSET_ROWS_IN, '1, case_row_beats / 2, "ROWS_IN with the egress paused");
    check_read(OFFSET_BLOCKS_OUT, '1, 32'h0, "BLOCKS_OUT with the egress paused");

    // Pause egress in the middle of a block. The row being sent may finish,
    // then nothing more leaves until the pause is lifted.
    check_write(OFFSET_CONTROL, 32'h0, "CONTROL");
    while (egress_index < BLOCK_BEATS + 2) begin
      @(negedge clk);
    end
    check_write(OFFSET_CONTROL, PAUSE_EGRESS, "CONTROL");
    core_cycles(20);
    sent = egress_index;
    $display("egress paused at beat %0d (%s)", sent, beat_place(sent));
    core_cycles(300);
    if (egress_index != sent) begin
      report_error($sformatf("%0d egress beats left after a pause in mid-block", egress_index - sent));
    end

    check_write(OFFSET_CONTROL, 32'h0, "CONTROL");
    wait_traffic(30000, "registers");
    check_totals(case_row_beats / 2, block_count(case_block_beats), 0);
  endtask

  // Main sequence
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_request = 1'b1;
    fabric_reset_hold = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = '0;
    s_axis_row_tdata = '0;
    s_axis_row_tvalid = 1'b0;
    s_axis_row_tlast = 1'b0;
    s_axis_row_tuser = '0;
    m_axis_r_tready = 1'b0;

    stream_total = 0;
    stream_next = 0;
    held_index = 0;
    ingress_enable = 1'b0;
    ingress_gap = 0;
    ingress_gap_percent = 0;
    ingress_gap_max = 1;
    ingress_accepted = 0;
    mid_row_stalls = 0;
    mid_frontal_stalls = 0;
    counting_drops = 1'b1;
    expected_drops = 0;
    expect_total = 0;
    egress_index = 0;
    egress_waiting = 1'b0;
    egress_held = '0;
    egress_ready_mode = READY_ALWAYS;
    egress_ready_percent = 100;
    stretch_left = 0;
    stretch_low = 1'b0;
    core_cycle = 0;
    reset_low_run = 0;
    reset_high_run = 0;
    last_reset_length = 0;
    ahb_posted = 0;
    ahb_issued = 0;
    address_valid = 1'b0;
    address_id = 0;
    data_valid = 1'b0;
    data_id = 0;
    data_selected = 1'b0;
    error_first_cycle = 1'b0;
    other_slave_phase = 1'b0;
    fabric_pulses = 0;
    fabric_pulses_served = 0;
    fabric_pulse_length = 0;
    fabric_reset_left = 0;
    tile_reset_request = 1'b1;
    tile_driven = 1'b0;
    tile_traffic = 1'b0;
    tile_valid = 1'b0;
    tile_kind = KIND_IDLE;
    tile_source = SOURCE_ZERO;
    tile_pass = '0;
    tile_slot = '0;
    tile_entry = '0;
    tile_direction_in = '0;
    tile_read_data = '0;
    tile_row_data = '0;
    tile_cycle = 0;
    tile_random = 32'h2468_ACE1;
    tile_parked = '0;
    tile_index = '0;
    tile_reset_seen = 1'b0;
    tile_high_run = 0;
    tile_waves = 0;
    tile_stale_kinds = 0;
    tile_reads = 0;
    tile_writes = 0;
    tile_direction_changes = 0;
    tile_zero_reads = 0;
    tile_vectored = '0;
    for (int d = 0; d < TILE_HISTORY; d++) begin
      tile_history[d] = '0;
    end
    errors = 0;
    mismatches = 0;
    egress_compared = 0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      accept_cycle[i] = 0;
      egress_cycle[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.9375;
    end
    core_random = 32'h1234_5678;
    test_random = 32'h8765_4321;
    watchdog_cycles = test_name == "stalls" || test_name == "random_stress" ? 100000 : 40000;
    $display("test %s, clk period %0.4f ns, hclk period %0.1f ns, TILES %0d", test_name, clk_period,
             HCLK_PERIOD, TILES);

    // The fabric clock starts a quarter period late so that the edges of the
    // two clocks drift past each other.
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(HCLK_PERIOD / 4.0);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "short_frontal": begin
        egress_ready_mode = READY_RANDOM;
        egress_ready_percent = 70;
        run_case("short_frontal", 4);

        // The parked-row cases count on exact issue cycles, so each starts from
        // its own reset with the egress always ready.
        egress_ready_mode = READY_ALWAYS;
        run_case("parked_move", 1);
        check_parked_move();
        run_case("parked_links", 1);
        check_parked_links();
      end
      "corner_values": run_case("corner_values", 1);
      "random_order": begin
        ingress_gap_percent = 20;
        ingress_gap_max = 8;
        run_case("random_order", 1);
      end
      "long_carry": begin
        egress_ready_mode = READY_RANDOM;
        egress_ready_percent = 85;
        run_case("long_carry", 1);
      end
      "random_stress": run_random_stress();
      "tile_ports": run_tile_ports();
      "registers": run_registers();
      "status": run_status();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
