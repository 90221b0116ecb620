`timescale 1ns/1ps

module olomao_tb;

  import olomao_tb_pkg::*;

  // run settings
  string test_name = "workload";
  real core_period = 0.941176;
  real rx_period = 2.49501;
  real watchdog_ns = 60000.0;

  // accepted lane-to-lane skew in core cycles, from the rate model
  real skew_cycles = 12.0;
  int errors = 0;
  int fail_limit = 40;
  bit trace = 1'b0;
  int notes = 0;
  bit finished = 1'b0;

  // own random streams, so that stimulus does not depend on the simulator's generator
  int unsigned random_state [16];

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % int'(high - low + 1));
  endfunction

  localparam int STREAM_SETUP = 0;
  localparam int STREAM_READY = 1;
  localparam int STREAM_TEST = 2;
  localparam int STREAM_LANE = 8;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= fail_limit) begin
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 40) begin
      $display("note t=%0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clocks, resets and test pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic bx_strobe = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;
  wire cfg_clk_out;
  longint core_cycles = 0;

  // destination links
  wire dst_valid [DESTINATIONS];
  logic dst_ready [DESTINATIONS];
  wire [63:0] dst_data [DESTINATIONS];
  wire dst_last [DESTINATIONS];

  // AXI4-Lite master signals
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // lane timing
  real lane_skew [LANES];
  real lane_phase [LANES];
  int lane_offset_words [LANES];
  bit lanes_started = 1'b0;
  bit late_lanes_used = 1'b0;

  // per-lane link state
  int lane_cycle [LANES];
  int lane_crossing [LANES];
  int lane_word [LANES];
  frame_record current_frame [LANES];
  int rx_assert_cycle [LANES];
  int rx_release_cycle [LANES];
  int rx_plan_assert [LANES];
  int rx_plan_length [LANES];
  real rx_assert_ns [LANES];
  // lanes whose rx_rst_n the run drives itself, at times of its own, while the plan keeps the records
  bit rx_pin_by_run [LANES];
  real lane_edge_ns [LANES];
  real lane_edge_period_ns [LANES];
  bit lane0_toggle = 1'b0;
  int strobe_word = 0;
  int lane_bx_offset [LANES];
  bit strobe_seen = 1'b0;
  int crossing_now = -1;

  // rx side model of each lane
  localparam int LOCK_SEARCH = 0;
  localparam int LOCK_CANDIDATE = 1;
  localparam int LOCK_LOCKED = 2;
  int model_lock [LANES];
  bit model_aligned [LANES];
  int model_tag [LANES];
  int model_train [LANES];
  int model_train_last [LANES];
  int model_bunch_errors [LANES];
  int model_fuzzy_until [LANES];
  bit model_fuzzy [LANES];
  bit lane_late [LANES];

  // lane counters as the model sees them (since the last core reset)
  int count_lock_losses [LANES];
  int count_unowned [LANES];
  int count_segments_low [LANES];
  int count_segments_high [LANES];
  bit lane_counts_exact [LANES];
  int rx_reset_count [LANES];
  int counter_epoch = 0;

  // records of every lane frame, keyed by lane and crossing, and as the destinations see them, keyed by
  // lane and the crossing of the tag
  frame_record records [int];
  frame_record frames_at [int];

  // lane numbering ahead of or behind the others, planned by lane and crossing; links silent from a crossing
  int offset_plan [int];
  int silent_from = -1;

  // lanes held at their ports: FIFO occupancy and expected drops
  bit stall_active [LANES];
  int stall_room [LANES];
  int stall_used [LANES];
  int fifo_drops_expected [LANES];
  bit fifo_drops_known [LANES];
  // lanes that run ahead by a bounded amount, whose held items reach the destinations of their tags
  bit ahead_bounded [LANES];

  function automatic int record_key(int lane, int crossing);
    return lane * 65536 + crossing;
  endfunction

  // configuration shadows
  logic [31:0] table_shadow [LANES][64];
  int table_depth = 32;
  logic [7:0] control_shadow = 8'hFF;
  int deadline_reset_value = -1;
  // bunch numbers wrap from 3563 to 0 at crossing 50, in traffic
  int bx_start = 3514;
  int unique_id = 1;

  // traffic selection
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_LIGHT = 2;
  localparam int TRAFFIC_FULL_RANDOM = 3;
  int traffic_mode = TRAFFIC_IDLE;
  int light_segments_max = 3;

  // special frames
  localparam int PLAN_NONE = 0;
  localparam int PLAN_LONE = 1;
  localparam int PLAN_DEST = 2;
  localparam int PLAN_DEST_TOP = 3;
  localparam int PLAN_RANK_LOW = 4;
  localparam int PLAN_RANK_HIGH = 5;
  localparam int PLAN_IDLE = 6;
  localparam int PLAN_FORMAT = 7;
  localparam int PLAN_LONE_MULTICAST = 8;
  localparam int PLAN_EVERY_DEST = 9;
  localparam int PLAN_HOT = 10;
  localparam int PLAN_PAIRS = 11;

  // hot spot: slots 0 to 7 to the busy destination, slot 8 to another one
  int busy_destination = 1;
  int other_destination = 4;

  // chamber whose entry sends a copy to every destination for a strip outside its bounds
  localparam int CHAMBER_EVERY_DEST = 12;
  int plan_code [int];
  int plan_argument [int];
  int fault_plan [int];
  // words from the stray sync word to the next header, by lane and crossing
  int stray_plan [int];
  bit cut_plan [int];
  int header_flip [int];

  // destination checking
  int frame_class [int];
  int default_class = CHECK_STRICT;
  logic [7:0] enable_at [int];
  bit figure_frame [int];
  int sb_next [DESTINATIONS];
  bit sb_start_exact [DESTINATIONS];
  int sb_start_crossing [DESTINATIONS];
  int sb_loose_until [DESTINATIONS];
  logic [63:0] beats [DESTINATIONS][$];
  longint beat_cycle [DESTINATIONS][$];
  bit copy_seen [longint];
  bit monitor_enable = 1'b0;
  bit core_quiet = 1'b0;

  // destination totals since the last core reset
  longint total_kept [DESTINATIONS];
  longint total_removed [DESTINATIONS];
  longint total_trailer_dropped [DESTINATIONS];
  longint total_model_dropped [DESTINATIONS];
  longint total_uncertain_copies [DESTINATIONS];
  longint total_displaced [DESTINATIONS];
  longint total_displaced_high [DESTINATIONS];
  longint total_stale_copies [DESTINATIONS];
  longint total_frames [DESTINATIONS];
  longint total_frames_dropped [DESTINATIONS];
  longint total_dropped_runs [DESTINATIONS];
  bit totals_exact [DESTINATIONS];
  bit dropped_exact [DESTINATIONS];
  longint frames_checked [DESTINATIONS];
  longint frames_exact [DESTINATIONS];

  // by crossing, a destination whose frame is predicted exactly where the class allows a miss elsewhere
  int strict_destination [int];
  // a destination that keeps a full sorter in every frame of a window
  int full_sorter_destination = -1;
  int full_sorter_from = 0;
  int full_sorter_to = -1;
  // frames whose lane outcomes are exact while a full lane port may pass some of their copies
  bit lanes_only [int];
  // where COPIES_DROPPED is judged by the balance of every copy offered to the destination
  bit dropped_by_balance [DESTINATIONS];
  longint offered_copies [DESTINATIONS];

  // frames closed with no lane enabled, whose trailers keep one phase to the strobes
  bit deadline_only [int];
  longint deadline_phase = -1;

  // lanes disabled between their copies and their end markers, by frame
  int disable_trial_lane [int];
  int disable_trial_dest [int];
  int disable_trial_copies [int];
  int disable_trial_removed [int];
  bit disable_trial_reported [int];
  longint disable_trial_response [int];

  // AXI write timing as the master sees it
  longint axi_accept_cycle = 0;
  longint axi_response_cycle = 0;

  // idle stretch: consecutive crossings whose six trailers carry no copy, from the first trailer on; the
  // duty window leaves out the first IDLE_SKIP crossings and spans IDLE_CROSSINGS more, and the idle power
  // check takes the same crossings from the trailer times
  localparam int IDLE_SKIP = 2;
  localparam int IDLE_CROSSINGS = 16;
  bit stretch_tracking = 1'b0;
  int stretch_trailers [int];
  int stretch_copies [int];
  int stretch_first = -1;
  bit duty_window = 1'b0;
  bit duty_done = 1'b0;
  real duty_from_ns = 0.0;
  real duty_to_ns = 0.0;

  // first frame at each destination after a core reset ends
  localparam int LATENCY_LIMIT = 34;
  longint core_release_cycle = 0;
  int core_release_count = 0;
  int first_frame_release [DESTINATIONS];
  bit first_frame_checked [int];
  // core resets after which a lane is known to miss the first frames, which then close at their deadlines
  bit first_frame_exempt [int];
  int first_frames_checked = 0;
  int first_frames_skipped = 0;
  int first_frame_latency_max = -1;

  // figures
  longint figure_expected = 0;
  longint figure_matched = 0;
  int latency_max = -1;
  longint word9_cycle [int];
  longint last_copy_cycle [int];

  // reference model cases
  localparam int MODEL_CROSSINGS = 24;
  localparam int MODEL_FIRST_CROSSING = 110;
  localparam int MODEL_EXPECTED_MAX = 4096;
  bit model_mode = 1'b0;
  logic [31:0] model_tables [256];
  logic [63:0] model_frames [MODEL_CROSSINGS * LANES * 10];
  logic [79:0] model_expected [MODEL_EXPECTED_MAX];
  logic [64:0] model_words [DESTINATIONS][MODEL_EXPECTED_MAX];
  int model_count [DESTINATIONS];
  int model_position [DESTINATIONS];
  bit model_started [DESTINATIONS];

  // output link control
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int ready_mode [DESTINATIONS];

  // design under test
  olomao_mpf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_out   (cfg_clk_out),
    .bx_strobe     (bx_strobe),
    .rx0_clk       (g_lane[0].rx_clk),
    .rx1_clk       (g_lane[1].rx_clk),
    .rx2_clk       (g_lane[2].rx_clk),
    .rx3_clk       (g_lane[3].rx_clk),
    .rx4_clk       (g_lane[4].rx_clk),
    .rx5_clk       (g_lane[5].rx_clk),
    .rx6_clk       (g_lane[6].rx_clk),
    .rx7_clk       (g_lane[7].rx_clk),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx4_rst_n     (rx_rst_n[4]),
    .rx5_rst_n     (rx_rst_n[5]),
    .rx6_rst_n     (rx_rst_n[6]),
    .rx7_rst_n     (rx_rst_n[7]),
    .rx0_data      (g_lane[0].rx_data),
    .rx1_data      (g_lane[1].rx_data),
    .rx2_data      (g_lane[2].rx_data),
    .rx3_data      (g_lane[3].rx_data),
    .rx4_data      (g_lane[4].rx_data),
    .rx5_data      (g_lane[5].rx_data),
    .rx6_data      (g_lane[6].rx_data),
    .rx7_data      (g_lane[7].rx_data),
    .dst0_valid    (dst_valid[0]),
    .dst0_ready    (dst_ready[0]),
    .dst0_data     (dst_data[0]),
    .dst0_last     (dst_last[0]),
    .dst1_valid    (dst_valid[1]),
    .dst1_ready    (dst_ready[1]),
    .dst1_data     (dst_data[1]),
    .dst1_last     (dst_last[1]),
    .dst2_valid    (dst_valid[2]),
    .dst2_ready    (dst_ready[2]),
    .dst2_data     (dst_data[2]),
    .dst2_last     (dst_last[2]),
    .dst3_valid    (dst_valid[3]),
    .dst3_ready    (dst_ready[3]),
    .dst3_data     (dst_data[3]),
    .dst3_last     (dst_last[3]),
    .dst4_valid    (dst_valid[4]),
    .dst4_ready    (dst_ready[4]),
    .dst4_data     (dst_data[4]),
    .dst4_last     (dst_last[4]),
    .dst5_valid    (dst_valid[5]),
    .dst5_ready    (dst_ready[5]),
    .dst5_data     (dst_data[5]),
    .dst5_last     (dst_last[5]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // core clock
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // rising core_clk edges as the bench sees them, for resets placed against them
  real core_edge_ns = 0.0;
  real core_edge_period_ns = 0.0;

  always @(posedge core_clk) begin
    core_edge_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  // cfg_clk_out runs at half the core rate whatever reset of one domain is asserted
  longint cfg_last_edge = 0;
  bit cfg_edge_seen = 1'b0;
  always @(posedge cfg_clk_out) begin
    if (cfg_edge_seen && (core_rst_n || cfg_rst_n) && monitor_enable) begin
      if (core_cycles - cfg_last_edge != 2) begin
        fail($sformatf("cfg_clk_out period of %0d core cycles", core_cycles - cfg_last_edge));
      end
    end
    cfg_edge_seen <= core_rst_n || cfg_rst_n;
    cfg_last_edge <= core_cycles;
  end

  // bunch crossing strobe from the frame timing of lane 0
  longint strobe_cycle [int];

  always @(negedge core_clk) begin
    if (lane0_toggle != strobe_seen) begin
      bx_strobe <= 1'b1;
      strobe_seen <= lane0_toggle;
      strobe_cycle[crossing_now] = core_cycles;
    end else begin
      bx_strobe <= 1'b0;
    end
  end

  // output ready
  always @(negedge core_clk) begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      case (ready_mode[d])
        READY_RANDOM: dst_ready[d] <= random_next(STREAM_READY) % 3 != 0;
        READY_LOW: dst_ready[d] <= 1'b0;
        default: dst_ready[d] <= 1'b1;
      endcase
    end
  end

  // segment words
  function automatic logic [55:0] make_segment(int chamber, int strip, int quality, int bend);
    logic [55:0] segment;
    segment[55:50] = 6'(chamber);
    segment[49:42] = 8'(strip);
    segment[41:38] = 4'(quality);
    segment[37:32] = 6'(bend);
    segment[31:0] = 32'(unique_id);
    unique_id++;
    return segment;
  endfunction

  // chamber of a lane owned by a destination, with the strip inside or outside its bounds
  function automatic int owned_chamber(int lane, int destination);
    for (int c = 0; c < 8; c++) begin
      if ((c + lane) % 6 == destination) begin
        return c;
      end
    end
    return 0;
  endfunction

  function automatic logic [55:0] segment_to(int lane, int destination, bit multicast, int quality, int bend);
    int chamber;
    int strip;
    logic [31:0] entry;
    chamber = owned_chamber(lane, destination);
    entry = table_shadow[lane][chamber];
    if (multicast) begin
      strip = int'(entry[11:4]) > 0 ? int'(entry[11:4]) - 1 : int'(entry[19:12]) + 1;
    end else begin
      strip = (int'(entry[11:4]) + int'(entry[19:12])) / 2;
    end
    return make_segment(chamber, strip, quality, bend);
  endfunction

  function automatic logic [55:0] random_segment(int lane, bit tied_ranks);
    int pick;
    int chamber;
    int quality;
    int bend;
    int stream;
    stream = STREAM_LANE + lane;
    pick = random_range(stream, 0, 99);
    if (pick < 80) begin
      chamber = random_range(stream, 0, 7);
    end else if (pick < 86) begin
      chamber = 11;
    end else if (pick < 92) begin
      chamber = 8;
    end else if (pick < 95) begin
      chamber = 9;
    end else if (pick < 97) begin
      chamber = 10;
    end else begin
      chamber = 60;
    end
    if (tied_ranks) begin
      quality = random_range(stream, 9, 10);
      bend = random_range(stream, -1, 2);
    end else begin
      quality = random_range(stream, 0, 15);
      bend = random_range(stream, -32, 31);
    end
    return make_segment(chamber, random_range(stream, 0, 255), quality, bend);
  endfunction

  // lane assignment as the specification states it
  function automatic void assign_segment(frame_record record, int slot);
    logic [55:0] segment;
    logic [31:0] entry;
    int chamber;
    int strip;
    int owner;
    logic overlap;
    logic [5:0] mask;
    segment = record.segment[slot];
    chamber = int'(segment[55:50]);
    strip = int'(segment[49:42]);
    record.rank[slot] = segment_rank(segment);
    record.owned[slot] = 1'b0;
    record.mask[slot] = '0;
    record.overlap[slot] = 1'b0;
    if (chamber >= table_depth) begin
      return;
    end
    entry = table_shadow[record.lane][chamber];
    if (!entry[0]) begin
      return;
    end
    owner = int'(entry[3:1]);
    overlap = strip < int'(entry[11:4]) || strip > int'(entry[19:12]);
    mask = owner <= 5 ? 6'(1 << owner) : 6'd0;
    if (overlap) begin
      mask = mask | entry[25:20];
    end
    record.overlap[slot] = overlap;
    if (mask != 0) begin
      record.owned[slot] = 1'b1;
      record.mask[slot] = mask;
    end
  endfunction

  // copies that a lane frame's owned segments give one destination, or every segment where any may count
  function automatic int frame_copies(frame_record record, int destination, bit every_segment = 1'b0);
    int copies;
    copies = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (record.slot_kind[s] == SLOT_SEGMENT && (every_segment || (record.owned[s] && record.mask[s][destination]))) begin
        copies++;
      end
    end
    return copies;
  endfunction

  // frame contents for this run
  function automatic void fill_frame(frame_record record);
    int key;
    int code;
    int argument;
    int stream;
    int count;
    int destination;
    int empty_slots;
    key = record_key(record.lane, record.crossing);
    stream = STREAM_LANE + record.lane;
    code = plan_code.exists(key) ? plan_code[key] : PLAN_NONE;
    argument = plan_argument.exists(key) ? plan_argument[key] : 0;
    if (fault_plan.exists(key)) begin
      record.fault = fault_plan[key];
    end
    if (record.fault == FAULT_STRAY) begin
      return;
    end

    case (code)
      PLAN_IDLE: begin
      end
      PLAN_LONE, PLAN_LONE_MULTICAST: begin
        record.slot_kind[8] = SLOT_SEGMENT;
        record.segment[8] = segment_to(record.lane, argument, code == PLAN_LONE_MULTICAST, 12, 3);
      end
      PLAN_DEST: begin
        destination = argument % 16;
        count = argument / 16;
        for (int s = 0; s < count && s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = segment_to(record.lane, destination, 1'b0, random_range(stream, 0, 15), random_range(stream, -20, 20));
        end
      end
      PLAN_DEST_TOP: begin
        destination = argument % 16;
        count = argument / 16;
        for (int s = 0; s < count && s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          if (s == 0) begin
            record.segment[s] = segment_to(record.lane, destination, 1'b0, 15, random_range(stream, -3, 3));
          end else begin
            record.segment[s] = segment_to(record.lane, destination, 1'b0, random_range(stream, 0, 13), random_range(stream, -20, 20));
          end
        end
      end
      PLAN_RANK_LOW: begin
        for (int s = 0; s < argument && s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = segment_to(record.lane, 0, 1'b0, 1, 11);
        end
      end
      PLAN_RANK_HIGH: begin
        for (int s = 0; s < argument && s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = segment_to(record.lane, 0, 1'b0, 3, 12);
        end
      end
      PLAN_EVERY_DEST: begin
        for (int s = 0; s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = make_segment(CHAMBER_EVERY_DEST, 20, random_range(stream, 0, 15), random_range(stream, -9, 9));
        end
      end
      PLAN_HOT: begin
        for (int s = 0; s < SLOTS; s++) begin
          int chamber;
          chamber = s < 8 ? s + 8 * (record.crossing % 3) : 24 + record.crossing % (table_depth - 24);
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = make_segment(chamber, random_range(stream, 16, 239), random_range(stream, 0, 15),
                                           random_range(stream, -20, 20));
        end
      end
      PLAN_PAIRS: begin
        for (int s = 0; s < SLOTS; s++) begin
          record.slot_kind[s] = SLOT_SEGMENT;
          record.segment[s] = make_segment(s, 8, random_range(stream, 0, 15), random_range(stream, -20, 20));
        end
      end
      PLAN_FORMAT: begin
        for (int s = 0; s < SLOTS; s++) begin
          if (random_range(stream, 0, 1) == 1) begin
            record.slot_kind[s] = SLOT_SEGMENT;
            record.segment[s] = random_segment(record.lane, 1'b0);
          end
        end
        record.slot_kind[argument % SLOTS] = SLOT_FORMAT_ERROR;
        record.segment[argument % SLOTS] = 56'h00_1234_5678_9ABC;
      end
      default: begin
        case (traffic_mode)
          TRAFFIC_WORKLOAD: begin
            empty_slots = random_range(stream, 0, 7) == 0 ? random_range(stream, 1, 6) : 0;
            for (int s = 0; s < SLOTS; s++) begin
              record.slot_kind[s] = SLOT_SEGMENT;
              record.segment[s] = random_segment(record.lane, 1'b1);
            end
            for (int e = 0; e < empty_slots; e++) begin
              record.slot_kind[random_range(stream, 0, SLOTS - 1)] = SLOT_EMPTY;
            end
          end
          TRAFFIC_LIGHT: begin
            count = random_range(stream, 0, light_segments_max);
            for (int e = 0; e < count; e++) begin
              int slot;
              slot = random_range(stream, 0, SLOTS - 1);
              record.slot_kind[slot] = SLOT_SEGMENT;
              record.segment[slot] = random_segment(record.lane, random_range(stream, 0, 1) == 1);
            end
          end
          TRAFFIC_FULL_RANDOM: begin
            for (int s = 0; s < SLOTS; s++) begin
              if (random_range(stream, 0, 3) != 0) begin
                record.slot_kind[s] = SLOT_SEGMENT;
                record.segment[s] = random_segment(record.lane, 1'b0);
              end
            end
          end
          default: begin
          end
        endcase
      end
    endcase
  endfunction

  // frame words, with the header faults that the run asks for
  function automatic void encode_frame(frame_record record);
    logic [15:0] crc;
    int bx;
    bx = bx_add(bx_start, record.crossing + lane_bx_offset[record.lane]);
    record.header_bx = bx;
    if (record.fault == FAULT_BUNCH) begin
      record.header_bx = int'(12'(bx) ^ 12'(header_flip.exists(record_key(record.lane, record.crossing))
                                           ? header_flip[record_key(record.lane, record.crossing)] : 12'h040));
    end
    crc = 16'hFFFF;
    for (int s = 0; s < SLOTS; s++) begin
      case (record.slot_kind[s])
        SLOT_SEGMENT: record.words[s + 1] = {8'h5E, record.segment[s]};
        SLOT_FORMAT_ERROR: record.words[s + 1] = {8'h3A, record.segment[s]};
        default: record.words[s + 1] = '0;
      endcase
      crc = crc16_word(crc, record.words[s + 1]);
    end
    if (record.fault == FAULT_CRC) begin
      crc = crc ^ 16'h0810;
    end
    record.words[0] = {8'hBC, 28'd0, 12'(record.header_bx), crc};
    if (record.fault == FAULT_SYNC) begin
      record.words[0][63:56] = 8'hB4;
    end
    if (record.fault == FAULT_SEGMENT_HEADER) begin
      record.words[0] = {8'h5E, segment_to(record.lane, 1, 1'b0, 15, 0)};
    end
    if (record.fault == FAULT_STRAY) begin
      int distance;
      distance = stray_plan.exists(record_key(record.lane, record.crossing)) ? stray_plan[record_key(record.lane, record.crossing)] : 1;
      for (int w = 0; w < 10; w++) begin
        record.words[w] = '0;
      end
      record.words[10 - distance] = {8'hBC, 28'd0, 12'(bx), 16'h040E};
    end
  endfunction

  function automatic bit header_missing(frame_record record);
    return record.fault == FAULT_SYNC || record.fault == FAULT_STRAY || record.fault == FAULT_SEGMENT_HEADER;
  endfunction

  // whether the lane's receive side sees the header at this cycle: 0 no, 1 yes, 2 uncertain
  function automatic int header_visibility(int lane, int cycle);
    int assert_cycle;
    int release_cycle;
    assert_cycle = rx_assert_cycle[lane];
    release_cycle = rx_release_cycle[lane];
    if (rx_plan_assert[lane] >= 0 && rx_plan_assert[lane] <= cycle + 12) begin
      assert_cycle = rx_plan_assert[lane];
      release_cycle = rx_plan_assert[lane] + rx_plan_length[lane];
    end
    if (cycle >= assert_cycle - 12 && cycle <= assert_cycle + 3 && assert_cycle > -1000) begin
      return 2;
    end
    if (cycle >= release_cycle && cycle <= release_cycle + 3) begin
      return 2;
    end
    if (cycle >= assert_cycle + 4 && cycle <= release_cycle - 1) begin
      return 0;
    end
    return 1;
  endfunction

  // receive side of the lane, frame by frame: lock, tag training, frame check
  function automatic void model_frame(frame_record record, int cycle);
    int lane;
    int visibility;
    bit crc_ok;
    bit format_ok;
    bit bunch_ok;
    int segments;
    int unowned;
    lane = record.lane;
    visibility = header_visibility(lane, cycle);
    crc_ok = record.fault != FAULT_CRC;
    format_ok = 1'b1;
    segments = 0;
    unowned = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (record.slot_kind[s] == SLOT_FORMAT_ERROR) begin
        format_ok = 1'b0;
      end
      if (record.slot_kind[s] == SLOT_SEGMENT) begin
        segments++;
        assign_segment(record, s);
        if (!record.owned[s]) begin
          unowned++;
        end
      end
    end

    // an rx reset planned after the frame's last segment and before its marker
    if (visibility == 2 && cut_plan.exists(record_key(lane, record.crossing)) && model_aligned[lane] && !model_fuzzy[lane]) begin
      model_lock[lane] = LOCK_SEARCH;
      model_aligned[lane] = 1'b0;
      model_train[lane] = 0;
      model_tag[lane] = bx_add(model_tag[lane], 1);
      record.status = STATUS_CUT;
      return;
    end
    if (visibility == 2) begin
      model_lock[lane] = LOCK_SEARCH;
      model_aligned[lane] = 1'b0;
      model_train[lane] = 0;
      model_fuzzy[lane] = 1'b1;
      model_fuzzy_until[lane] = record.crossing + 7;
      lane_counts_exact[lane] = 1'b0;
      record.status = STATUS_ANY;
      return;
    end
    if (visibility == 0) begin
      model_lock[lane] = LOCK_SEARCH;
      model_aligned[lane] = 1'b0;
      model_train[lane] = 0;
      record.status = model_fuzzy[lane] ? STATUS_ANY : STATUS_MISSING;
      if (model_fuzzy[lane]) begin
        model_fuzzy_until[lane] = record.crossing + 7;
      end
      return;
    end
    if (model_fuzzy[lane]) begin
      if (record.crossing < model_fuzzy_until[lane]) begin
        record.status = STATUS_ANY;
        return;
      end
      model_fuzzy[lane] = 1'b0;
      model_lock[lane] = LOCK_LOCKED;
      model_aligned[lane] = 1'b1;
      model_tag[lane] = bx_add(record.header_bx, -1);
      model_bunch_errors[lane] = 0;
    end

    record.status = STATUS_MISSING;
    case (model_lock[lane])
      LOCK_SEARCH: begin
        if (!header_missing(record)) begin
          model_lock[lane] = LOCK_CANDIDATE;
        end
        return;
      end
      LOCK_CANDIDATE: begin
        if (header_missing(record)) begin
          model_lock[lane] = LOCK_SEARCH;
          return;
        end
        model_lock[lane] = LOCK_LOCKED;
      end
      default: begin
        if (header_missing(record)) begin
          model_lock[lane] = LOCK_SEARCH;
          model_aligned[lane] = 1'b0;
          model_train[lane] = 0;
          count_lock_losses[lane]++;
          return;
        end
      end
    endcase

    // locked frame
    if (model_aligned[lane]) begin
      model_tag[lane] = bx_add(model_tag[lane], 1);
      bunch_ok = record.header_bx == model_tag[lane];
      record.status = crc_ok && format_ok && bunch_ok ? STATUS_OK : STATUS_FAILED;
      count_segments_low[lane] += segments;
      count_segments_high[lane] += segments;
      count_unowned[lane] += unowned;
      if (!bunch_ok) begin
        model_bunch_errors[lane]++;
        if (model_bunch_errors[lane] >= 3) begin
          model_aligned[lane] = 1'b0;
          model_train[lane] = 0;
          model_bunch_errors[lane] = 0;
        end
      end else begin
        model_bunch_errors[lane] = 0;
      end
    end else begin
      count_segments_high[lane] += segments;
      if (crc_ok) begin
        if (model_train[lane] > 0 && record.header_bx == bx_add(model_train_last[lane], 1)) begin
          model_train[lane]++;
        end else begin
          model_train[lane] = 1;
        end
        model_train_last[lane] = record.header_bx;
        if (model_train[lane] >= 3) begin
          model_aligned[lane] = 1'b1;
          model_tag[lane] = record.header_bx;
          model_bunch_errors[lane] = 0;
          model_train[lane] = 0;
        end
      end else begin
        model_train[lane] = 0;
      end
    end
  endfunction

  // a frame of the reference model's cases, taken word for word
  function automatic void decode_frame(frame_record record, int file_crossing);
    logic [15:0] crc;
    int base;
    base = (file_crossing * LANES + record.lane) * 10;
    for (int w = 0; w < 10; w++) begin
      record.words[w] = model_frames[base + w];
    end
    record.header_bx = int'(record.words[0][27:16]);
    crc = 16'hFFFF;
    for (int s = 0; s < SLOTS; s++) begin
      crc = crc16_word(crc, record.words[s + 1]);
      record.segment[s] = record.words[s + 1][55:0];
      if (record.words[s + 1] == 64'h0) begin
        record.slot_kind[s] = SLOT_EMPTY;
      end else if (record.words[s + 1][63:56] == 8'h5E) begin
        record.slot_kind[s] = SLOT_SEGMENT;
      end else begin
        record.slot_kind[s] = SLOT_FORMAT_ERROR;
      end
    end
    if (crc != record.words[0][15:0]) begin
      record.fault = FAULT_CRC;
    end
    if (record.words[0][63:56] != 8'hBC) begin
      record.fault = FAULT_SYNC;
    end
  endfunction

  // a lane FIFO behind a lane port that never moves: the port and the three core registers take the
  // first items, then the FIFO fills, a segment needing two free entries and a marker one
  function automatic void stall_item(int lane, frame_record record, bit marker);
    if (stall_room[lane] > 0) begin
      stall_room[lane]--;
    end else if (stall_used[lane] < (marker ? 16 : 15)) begin
      stall_used[lane]++;
    end else begin
      fifo_drops_expected[lane]++;
      if (marker) begin
        record.marker_dropped = 1'b1;
      end else begin
        record.dropped_segments++;
      end
    end
  endfunction

  // where the destinations see a lane frame: in the crossing of its tag; a frame whose tag is two or more
  // crossings older finds every destination past it, and one two or more ahead waits at its lane port
  function automatic void place_frame(frame_record record);
    int lane;
    int crossing;
    int ahead;
    bit sent;
    int key;
    lane = record.lane;
    crossing = record.crossing;
    sent = record.status == STATUS_OK || record.status == STATUS_FAILED || record.status == STATUS_CUT;
    if (sent) begin
      record.dest_crossing = crossing_of_bx(model_tag[lane]);
    end else if (record.status == STATUS_ANY) begin
      record.dest_crossing = crossing_of_bx(bx_add(bx_start, crossing + lane_bx_offset[lane]));
    end
    ahead = bx_add(record.dest_crossing - crossing, 0);
    if (ahead > BX_COUNT / 2) begin
      ahead -= BX_COUNT;
    end

    if (sent && ahead <= -2 && control_shadow[lane]) begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        total_stale_copies[d] += longint'(frame_copies(record, d));
      end
    end
    if (sent && ahead >= 2 && control_shadow[lane] && !ahead_bounded[lane]) begin
      if (!stall_active[lane]) begin
        stall_active[lane] = 1'b1;
        stall_room[lane] = PORT_ENTRIES + 3;
        stall_used[lane] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (record.slot_kind[s] == SLOT_SEGMENT) begin
          if (!record.owned[s]) begin
            fifo_drops_known[lane] = 1'b0;
          end
          stall_item(lane, record, 1'b0);
        end
      end
      stall_item(lane, record, 1'b1);
    end

    key = record_key(lane, record.dest_crossing);
    if ((ahead >= -1 && (ahead <= 1 || ahead_bounded[lane])) && (!frames_at.exists(key) || frames_at[key].placeholder)) begin
      frames_at[key] = record;
    end
    key = record_key(lane, crossing);
    if (ahead != 0 && !frames_at.exists(key)) begin
      frame_record gap;
      gap = new(lane, crossing);
      gap.placeholder = 1'b1;
      frames_at[key] = gap;
    end
  endfunction

  function automatic void build_frame(int lane, int crossing, int cycle);
    frame_record record;
    record = new(lane, crossing);
    if (offset_plan.exists(record_key(lane, crossing))) begin
      lane_bx_offset[lane] = offset_plan[record_key(lane, crossing)];
    end
    if (model_mode && crossing >= MODEL_FIRST_CROSSING && crossing < MODEL_FIRST_CROSSING + MODEL_CROSSINGS) begin
      decode_frame(record, crossing - MODEL_FIRST_CROSSING);
    end else begin
      fill_frame(record);
      if (silent_from >= 0 && crossing >= silent_from) begin
        record.fault = FAULT_SYNC;
      end
      encode_frame(record);
    end
    model_frame(record, cycle);
    place_frame(record);
    records[record_key(lane, crossing)] = record;
    current_frame[lane] = record;
    if (lane == 0) begin
      enable_at[crossing] = control_shadow;
    end
  endfunction

  function automatic logic [63:0] lane_next_word(int lane);
    int position;
    lane_cycle[lane]++;
    position = lane_cycle[lane] - lane_offset_words[lane];
    if (position < 0) begin
      return '0;
    end
    lane_crossing[lane] = position / 10;
    lane_word[lane] = position % 10;
    if (lane_word[lane] == 0) begin
      build_frame(lane, lane_crossing[lane], lane_cycle[lane]);
      if (lane == 0) begin
        crossing_now = lane_crossing[lane];
      end
    end
    if (lane == 0 && lane_word[lane] == strobe_word) begin
      lane0_toggle = ~lane0_toggle;
    end
    return current_frame[lane].words[lane_word[lane]];
  endfunction

  // link drivers: words change on the falling edge, half a period before the lane samples them
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic rx_clk = 1'b0;
    logic [63:0] rx_data = '0;

    initial begin
      wait (lanes_started);
      #(lane_phase[lane]);
      forever begin
        #(rx_period / 2.0);
        rx_clk = ~rx_clk;
      end
    end

    always @(negedge rx_clk) begin
      lane_edge_period_ns[lane] = $realtime - lane_edge_ns[lane];
      lane_edge_ns[lane] = $realtime;
      if (rx_plan_assert[lane] >= 0 && lane_cycle[lane] + 1 == rx_plan_assert[lane]) begin
        if (!rx_pin_by_run[lane]) begin
          rx_rst_n[lane] = 1'b0;
          rx_assert_ns[lane] = $realtime;
        end
        rx_reset_count[lane]++;
        rx_assert_cycle[lane] = rx_plan_assert[lane];
        rx_release_cycle[lane] = rx_plan_assert[lane] + rx_plan_length[lane];
      end
      if (lane_cycle[lane] + 1 == rx_release_cycle[lane]) begin
        if (!rx_pin_by_run[lane]) begin
          rx_rst_n[lane] = 1'b1;
        end
        rx_plan_assert[lane] = -1;
      end
      rx_data <= lane_next_word(lane);
    end

    // last word of each frame as the lane samples it
    always @(posedge rx_clk) begin
      if (lane_word[lane] == 9 && lane_cycle[lane] >= lane_offset_words[lane]) begin
        word9_cycle[record_key(lane, lane_crossing[lane])] = core_cycles;
      end
    end
  end

  function automatic int crossing_of_bx(int bx);
    return (bx - bx_start + BX_COUNT) % BX_COUNT;
  endfunction

  // frames in which a table entry may change; in runs that change tables only through load_tables, a
  // frame outside them has a known table even where its destination outcome is loose
  bit table_change [int];
  bit table_changes_tracked = 1'b0;

  function automatic void mark_table_change(int first, int last);
    for (int n = first; n <= last; n++) begin
      table_change[n] = 1'b1;
    end
  endfunction

  function automatic void mark_class(int first, int last, int check_class);
    for (int n = first; n <= last; n++) begin
      if (!frame_class.exists(n) || frame_class[n] < check_class) begin
        frame_class[n] = check_class;
      end
    end
  endfunction

  function automatic int class_of(int crossing);
    if (frame_class.exists(crossing)) begin
      return frame_class[crossing] > default_class ? frame_class[crossing] : default_class;
    end
    return default_class;
  endfunction

  function automatic logic [63:0] copy_word(frame_record record, int slot);
    return {3'(record.lane), 4'(slot), record.overlap[slot], record.segment[slot]};
  endfunction

  // status checks against what a trailer reports
  function automatic bit status_allows(int status, int reported, int check_class);
    if (status == STATUS_CUT) begin
      return reported == STATUS_MISSING;
    end
    case (reported)
      STATUS_FAILED: return status == STATUS_FAILED || status == STATUS_FAILED_OR_MISSING || status == STATUS_ANY;
      STATUS_MISSING: return status != STATUS_OK && status != STATUS_FAILED ? 1'b1 : check_class != CHECK_STRICT;
      default: return status == STATUS_OK || status == STATUS_ANY;
    endcase
  endfunction

  // model prediction of one frame at one destination; where resolve is set, a lane whose outcome the model
  // leaves open takes the outcome that the trailer reports, which is exact unless its copies could displace others
  function automatic void predict(int d, int n, ref copy_t expected [$], ref copy_t top [$], output int total,
                                  output logic [7:0] expected_failed, output logic [7:0] expected_missing,
                                  output bit uncertain, output bit late, ref int status [LANES],
                                  input bit resolve, input logic [7:0] reported_failed, input logic [7:0] reported_missing,
                                  output int partial_copies);
    logic [7:0] enabled;
    int effective [LANES];
    copy_t candidates [$];
    expected.delete();
    top.delete();
    enabled = enable_at.exists(n) ? enable_at[n] : 8'hFF;
    uncertain = 1'b0;
    late = 1'b0;
    partial_copies = 0;
    expected_failed = '0;
    expected_missing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!enabled[lane]) begin
        status[lane] = STATUS_MISSING;
        effective[lane] = STATUS_MISSING;
        continue;
      end
      if (lane_late[lane]) begin
        status[lane] = STATUS_MISSING;
        late = 1'b1;
      end else if (!frames_at.exists(record_key(lane, n))) begin
        status[lane] = STATUS_ANY;
      end else begin
        status[lane] = frames_at[record_key(lane, n)].status;
      end
      effective[lane] = status[lane];
      if (status[lane] == STATUS_ANY || status[lane] == STATUS_FAILED_OR_MISSING) begin
        if (resolve && frames_at.exists(record_key(lane, n))) begin
          if (reported_failed[lane]) begin
            effective[lane] = STATUS_FAILED;
          end else if (reported_missing[lane]) begin
            frame_record record;
            effective[lane] = STATUS_MISSING;
            record = frames_at[record_key(lane, n)];
            partial_copies += frame_copies(record, d);
          end else if (status[lane] == STATUS_ANY) begin
            effective[lane] = STATUS_OK;
          end else begin
            uncertain = 1'b1;
          end
        end else begin
          uncertain = 1'b1;
        end
      end
      if (effective[lane] == STATUS_FAILED) begin
        expected_failed[lane] = 1'b1;
      end
      if (effective[lane] == STATUS_MISSING || effective[lane] == STATUS_CUT) begin
        expected_missing[lane] = 1'b1;
      end
    end

    // candidates: copies of lanes that send the frame, best first
    for (int lane = 0; lane < LANES; lane++) begin
      frame_record record;
      if (!enabled[lane] || lane_late[lane] || !frames_at.exists(record_key(lane, n))) begin
        continue;
      end
      if (effective[lane] != STATUS_OK && effective[lane] != STATUS_FAILED && effective[lane] != STATUS_CUT) begin
        continue;
      end
      record = frames_at[record_key(lane, n)];
      for (int s = 0; s < SLOTS; s++) begin
        if (record.slot_kind[s] == SLOT_SEGMENT && record.owned[s] && record.mask[s][d]) begin
          copy_t entry;
          int position;
          entry.lane = lane;
          entry.slot = s;
          entry.key = copy_key(record.rank[s], lane, s);
          entry.word = copy_word(record, s);
          position = 0;
          while (position < candidates.size() && candidates[position].key > entry.key) begin
            position++;
          end
          candidates.insert(position, entry);
        end
      end
    end
    total = candidates.size();
    if (partial_copies > 0 && total + partial_copies > SORTER_DEPTH) begin
      uncertain = 1'b1;
    end
    for (int i = 0; i < total && i < SORTER_DEPTH; i++) begin
      top.push_back(candidates[i]);
      if (effective[candidates[i].lane] == STATUS_OK) begin
        expected.push_back(candidates[i]);
      end
    end
  endfunction

  // idle stretch and its duty window, crossing by crossing as the sixth trailer comes out
  function automatic void track_stretch(int n, int copies);
    if (!stretch_tracking) begin
      return;
    end
    stretch_trailers[n] = stretch_trailers.exists(n) ? stretch_trailers[n] + 1 : 1;
    stretch_copies[n] = stretch_copies.exists(n) ? stretch_copies[n] + copies : copies;
    if (stretch_trailers[n] != DESTINATIONS) begin
      return;
    end
    if (stretch_copies[n] != 0) begin
      if (stretch_first >= 0) begin
        fail($sformatf("idle: crossing %0d carried %0d copies or a dropped run inside the idle stretch", n, stretch_copies[n]));
      end
      return;
    end
    if (stretch_first < 0) begin
      stretch_first = n;
    end
    if (n == stretch_first + IDLE_SKIP) begin
      duty_window = 1'b1;
      duty_from_ns = $realtime;
    end
    if (n == stretch_first + IDLE_SKIP + IDLE_CROSSINGS) begin
      duty_window = 1'b0;
      duty_to_ns = $realtime;
      duty_done = 1'b1;
      stretch_tracking = 1'b0;
    end
  endfunction

  function automatic void release_core();
    core_release_cycle = core_cycles;
    core_release_count++;
    for (int d = 0; d < DESTINATIONS; d++) begin
      first_frame_release[d] = core_release_count;
    end
  endfunction

  // the first frame after a core reset closes and is read out within the latency limit, counted from
  // its last word at the latest enabled lane; checked where every enabled lane sent the frame after the
  // release, no destination gets more copies than the sorter holds and the link is ready
  function automatic void check_first_frame(int d, int n, int release_index);
    logic [7:0] enabled;
    longint latest;
    int copies [DESTINATIONS];
    bit known;
    int latency;
    enabled = enable_at.exists(n) ? enable_at[n] : 8'hFF;
    latest = -1;
    known = ready_mode[d] == READY_HIGH;
    for (int k = 0; k < DESTINATIONS; k++) begin
      copies[k] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      frame_record record;
      int key;
      if (!enabled[lane]) begin
        continue;
      end
      if (lane_late[lane] || !frames_at.exists(record_key(lane, n)) || frames_at[record_key(lane, n)].placeholder) begin
        known = 1'b0;
        continue;
      end
      record = frames_at[record_key(lane, n)];
      key = record_key(lane, record.crossing);
      if (!word9_cycle.exists(key) || word9_cycle[key] <= core_release_cycle) begin
        known = 1'b0;
      end else if (word9_cycle[key] > latest) begin
        latest = word9_cycle[key];
      end
      for (int k = 0; k < DESTINATIONS; k++) begin
        copies[k] += frame_copies(record, k);
      end
    end
    for (int k = 0; k < DESTINATIONS; k++) begin
      if (copies[k] > SORTER_DEPTH) begin
        known = 1'b0;
      end
    end
    if (!known || latest < 0) begin
      first_frames_skipped++;
      return;
    end
    latency = int'(core_cycles - latest);
    first_frames_checked++;
    first_frame_checked[release_index] = 1'b1;
    if (latency > first_frame_latency_max) begin
      first_frame_latency_max = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("dst%0d crossing %0d: first frame after a core reset read out %0d core cycles after its last word, limit %0d",
                     d, n, latency, LATENCY_LIMIT));
    end
  endfunction

  // one frame of a destination: copies in rank order, then the trailer
  function automatic void check_frame(int d, logic [63:0] trailer);
    int bx;
    int kept;
    int dropped;
    int count;
    logic [7:0] failed;
    logic [7:0] missing;
    bit whole;
    int removed;
    int n;
    int check_class;
    logic [7:0] enabled;
    int status [LANES];
    bit uncertain;
    bit late;
    copy_t top [$];
    copy_t expected [$];
    logic [7:0] expected_failed;
    logic [7:0] expected_missing;
    int expected_dropped;
    int total;
    int partial_copies;
    bit exact;
    string where;

    bx = int'(trailer[11:0]);
    kept = int'(trailer[15:12]);
    dropped = int'(trailer[27:16]);
    count = int'(trailer[39:28]);
    failed = trailer[47:40];
    missing = trailer[55:48];
    whole = trailer[56];
    removed = int'(trailer[60:57]);
    n = crossing_of_bx(bx);
    where = $sformatf("dst%0d bx %0d (crossing %0d)", d, bx, n);
    frames_checked[d]++;
    if (trace) begin
      $display("trace t=%0.3f %s: trailer %016h after %0d copies", $realtime, where, trailer, beats[d].size());
    end

    if (trailer[63:61] != 0) begin
      fail($sformatf("%s: trailer bits 63:61 are %0d", where, trailer[63:61]));
    end
    if (bx >= BX_COUNT) begin
      fail($sformatf("%s: trailer bunch number out of range", where));
      return;
    end
    track_stretch(n, whole ? 1 : beats[d].size());
    if (first_frame_release[d] > 0) begin
      if (first_frame_exempt.exists(first_frame_release[d])) begin
        first_frames_skipped++;
      end else if (!whole) begin
        check_first_frame(d, n, first_frame_release[d]);
      end else begin
        first_frames_skipped++;
      end
      first_frame_release[d] = 0;
    end

    // frame order
    if (sb_next[d] >= 0) begin
      if (n != sb_next[d]) begin
        fail($sformatf("%s: expected the trailer of crossing %0d", where, sb_next[d]));
      end
    end else begin
      if (sb_start_exact[d] && sb_start_crossing[d] < 0) begin
        sb_start_crossing[d] = first_aligned_frame();
      end
      if (sb_start_exact[d] && n != sb_start_crossing[d]) begin
        fail($sformatf("%s: first frame after alignment should be crossing %0d", where, sb_start_crossing[d]));
      end
      if (!sb_start_exact[d] && (n < sb_start_crossing[d] || n > sb_start_crossing[d] + 8)) begin
        fail($sformatf("%s: first frame after reset outside crossings %0d..%0d", where, sb_start_crossing[d], sb_start_crossing[d] + 8));
      end
      if (!sb_start_exact[d]) begin
        sb_loose_until[d] = n + 1;
      end
    end

    // dropped run: trailer fields, and the sum of the discarded copies
    if (whole) begin
      int sum;
      bit sum_known;
      if (count < 1) begin
        fail($sformatf("%s: dropped-run trailer with frame count 0", where));
        count = 1;
      end
      if (beats[d].size() != 0) begin
        fail($sformatf("%s: dropped-run trailer after %0d copies", where, beats[d].size()));
      end
      if (kept != 0 || failed != 0 || missing != 0 || removed != 0) begin
        fail($sformatf("%s: dropped-run trailer %016h has kept, failed, missing or removed fields set", where, trailer));
      end
      sum = 0;
      sum_known = 1'b1;
      for (int m = n; m < n + count; m++) begin
        if (class_of(m) == CHECK_LOOSE || m <= sb_loose_until[d]) begin
          sum_known = 1'b0;
        end
        predict(d, m, expected, top, total, expected_failed, expected_missing, uncertain, late, status, 1'b0, '0, '0,
                partial_copies);
        if (uncertain) begin
          sum_known = 1'b0;
        end
        sum += total;
        if (figure_frame.exists(m)) begin
          figure_expected += expected.size();
        end
      end
      if (sum_known && dropped != (sum > 4095 ? 4095 : sum)) begin
        fail($sformatf("%s: dropped run of %0d frames reports %0d dropped copies, expected %0d", where, count, dropped, sum));
      end
      if (sum_known) begin
        total_model_dropped[d] += longint'(sum);
      end else begin
        dropped_exact[d] = 1'b0;
        totals_exact[d] = 1'b0;
      end
      total_trailer_dropped[d] += longint'(dropped);
      total_frames_dropped[d] += longint'(count);
      total_dropped_runs[d]++;
      total_frames[d] += longint'(count);
      sb_next[d] = n + count;
      beats[d].delete();
      beat_cycle[d].delete();
      return;
    end

    if (count != 1) begin
      fail($sformatf("%s: frame count %0d in the trailer of a sent frame", where, count));
    end
    sb_next[d] = n + 1;

    // with no lane enabled the frame closes at its deadline, so its trailer keeps one phase to the strobes
    if (deadline_only.exists(n)) begin
      longint phase;
      phase = -1;
      for (int k = n + 3; k >= n && phase < 0; k--) begin
        if (strobe_cycle.exists(k) && strobe_cycle[k] <= core_cycles - 13) begin
          phase = core_cycles - strobe_cycle[k];
        end
      end
      if (phase < 24) begin
        fail($sformatf("%s: trailer %0d cycles after a strobe with no lane enabled, before the deadline", where, phase));
      end else if (deadline_phase < 0) begin
        deadline_phase = phase;
      end else if (phase != deadline_phase) begin
        fail($sformatf("%s: trailer %0d cycles after a strobe with no lane enabled, others at %0d", where, phase,
                       deadline_phase));
      end
    end

    // copies of a lane disabled between its copies and its end marker
    if (disable_trial_lane.exists(n)) begin
      for (int i = 0; i < beats[d].size(); i++) begin
        if (int'(beats[d][i][63:61]) == disable_trial_lane[n]) begin
          disable_trial_copies[n]++;
        end
      end
      if (d == disable_trial_dest[n]) begin
        disable_trial_removed[n] = removed;
        disable_trial_reported[n] = failed[disable_trial_lane[n]] | missing[disable_trial_lane[n]];
      end
    end
    total_frames[d]++;
    total_kept[d] += longint'(beats[d].size());
    total_removed[d] += longint'(removed);
    total_trailer_dropped[d] += longint'(dropped);

    // expected lane outcomes
    check_class = class_of(n);
    if (n <= sb_loose_until[d]) begin
      check_class = CHECK_LOOSE;
    end
    if (strict_destination.exists(n) && strict_destination[n] == d && check_class == CHECK_CONDITIONAL) begin
      check_class = CHECK_STRICT;
    end
    if (d == full_sorter_destination && n >= full_sorter_from && n <= full_sorter_to && kept != SORTER_DEPTH) begin
      fail($sformatf("%s: %0d copies kept, expected a full sorter of %0d", where, kept, SORTER_DEPTH));
    end
    enabled = enable_at.exists(n) ? enable_at[n] : 8'hFF;
    predict(d, n, expected, top, total, expected_failed, expected_missing, uncertain, late, status,
            check_class != CHECK_LOOSE, failed, missing, partial_copies);
    expected_dropped = total > QUARTER_SLOTS ? total - QUARTER_SLOTS : 0;

    // figure: share of the model's kept copies that came out
    if (figure_frame.exists(n) && !uncertain) begin
      figure_expected += expected.size();
      foreach (expected[i]) begin
        for (int j = 0; j < beats[d].size(); j++) begin
          if (beats[d][j] == expected[i].word) begin
            figure_matched++;
          end
        end
      end
    end

    // latency: last kept copy of the frame
    if (beat_cycle[d].size() > 0) begin
      last_copy_cycle[d * 65536 + n] = beat_cycle[d][beat_cycle[d].size() - 1];
    end

    // copies of lanes reported missing may be passed as older later, counted only in COPIES_DROPPED
    for (int lane = 0; lane < LANES; lane++) begin
      if ((missing[lane] || check_class == CHECK_LOOSE) && frames_at.exists(record_key(lane, n))) begin
        frame_record record;
        record = frames_at[record_key(lane, n)];
        total_uncertain_copies[d] += longint'(frame_copies(record, d, check_class == CHECK_LOOSE));
      end
    end

    // checks that hold for every frame
    if (kept != beats[d].size()) begin
      fail($sformatf("%s: trailer kept field %0d with %0d copies sent", where, kept, beats[d].size()));
    end
    if (beats[d].size() > SORTER_DEPTH || removed > SORTER_DEPTH || kept + removed > SORTER_DEPTH) begin
      fail($sformatf("%s: %0d copies sent and %0d removed, more than the sorter holds", where, beats[d].size(), removed));
    end
    if ((failed & missing) != 0) begin
      fail($sformatf("%s: lanes %02h reported failed and missing", where, failed & missing));
    end
    if (((failed | missing) & ~enabled) != 0 && check_class != CHECK_LOOSE) begin
      fail($sformatf("%s: disabled lanes %02h reported failed or missing", where, (failed | missing) & ~enabled));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int reported;
      if (!enabled[lane] || check_class == CHECK_LOOSE) begin
        continue;
      end
      reported = failed[lane] ? STATUS_FAILED : missing[lane] ? STATUS_MISSING : STATUS_OK;
      if (!status_allows(status[lane], reported, check_class)) begin
        fail($sformatf("%s: lane %0d reported %s, model status %0d", where, lane,
                       reported == STATUS_FAILED ? "failed" : reported == STATUS_MISSING ? "missing" : "good", status[lane]));
      end
    end
    for (int i = 0; i < beats[d].size(); i++) begin
      logic [63:0] word;
      logic [63:0] loose_mask;
      int lane;
      int slot;
      frame_record record;
      longint seen_key;
      word = beats[d][i];
      loose_mask = check_class == CHECK_LOOSE ? ~(64'h1 << 56) : ~64'h0;
      lane = int'(word[63:61]);
      slot = int'(word[60:57]);
      seen_key = longint'(word[31:0]) * 8 + longint'(d);
      if (copy_seen.exists(seen_key)) begin
        fail($sformatf("%s: copy %0d (lane %0d slot %0d) sent twice", where, word[31:0], lane, slot));
      end
      copy_seen[seen_key] = 1'b1;
      if (slot >= SLOTS || !frames_at.exists(record_key(lane, n))) begin
        fail($sformatf("%s: copy word %016h matches no frame of lane %0d", where, word, lane));
        continue;
      end
      record = frames_at[record_key(lane, n)];
      // in a loose frame the table entry in use may be the old or the new one, so overlap is not compared
      if (record.slot_kind[slot] != SLOT_SEGMENT || (copy_word(record, slot) & loose_mask) != (word & loose_mask)) begin
        fail($sformatf("%s: copy word %016h is not what lane %0d sent in slot %0d (%016h, mask %02h, entry %08h)", where, word,
                       lane, slot, record.slot_kind[slot] == SLOT_SEGMENT ? copy_word(record, slot) : 64'h0, record.mask[slot],
                       table_shadow[lane][record.segment[slot][55:50]]));
        continue;
      end
      if (!record.owned[slot] || !record.mask[slot][d]) begin
        if (check_class != CHECK_LOOSE) begin
          fail($sformatf("%s: copy of lane %0d slot %0d is not addressed here (mask %02h)", where, lane, slot, record.mask[slot]));
        end
      end
      if (!enabled[lane] && check_class != CHECK_LOOSE) begin
        fail($sformatf("%s: copy from disabled lane %0d", where, lane));
      end
      if (failed[lane] || missing[lane]) begin
        fail($sformatf("%s: copy from lane %0d, which the trailer reports failed or missing", where, lane));
      end
      if (record.status != STATUS_OK && record.status != STATUS_ANY) begin
        fail($sformatf("%s: copy from lane %0d, whose frame did not pass (status %0d)", where, lane, record.status));
      end
      if (i > 0) begin
        logic [63:0] previous;
        logic [14:0] key_before;
        logic [14:0] key_now;
        previous = beats[d][i - 1];
        key_before = copy_key(segment_rank(previous[55:0]), int'(previous[63:61]), int'(previous[60:57]));
        key_now = copy_key(segment_rank(word[55:0]), lane, slot);
        if (key_now >= key_before) begin
          fail($sformatf("%s: copy %0d out of rank order", where, i));
        end
      end
    end

    // exact prediction where the outcome does not depend on timing
    exact = 1'b0;
    if (check_class == CHECK_STRICT && !uncertain) begin
      exact = 1'b1;
    end
    if (check_class == CHECK_CONDITIONAL && !uncertain && failed == expected_failed && missing == expected_missing
        && dropped == expected_dropped) begin
      exact = 1'b1;
    end
    if (lanes_only.exists(n) && check_class == CHECK_CONDITIONAL && !uncertain) begin
      exact = 1'b0;
      if (failed != expected_failed || missing != expected_missing) begin
        fail($sformatf("%s: failed lanes %02h and missing lanes %02h, expected %02h and %02h", where, failed, missing,
                       expected_failed, expected_missing));
      end
    end
    if (exact) begin
      frames_exact[d]++;
      if (failed != expected_failed) begin
        fail($sformatf("%s: failed lanes %02h, expected %02h", where, failed, expected_failed));
      end
      if (missing != expected_missing) begin
        fail($sformatf("%s: missing lanes %02h, expected %02h", where, missing, expected_missing));
      end
      if (dropped != expected_dropped) begin
        fail($sformatf("%s: %0d dropped copies, expected %0d", where, dropped, expected_dropped));
      end
      if (removed < top.size() - expected.size() || removed > top.size() - expected.size() + partial_copies) begin
        fail($sformatf("%s: %0d removed copies, expected %0d (%0d more from a lane cut off by its reset)", where, removed,
                       top.size() - expected.size(), partial_copies));
      end
      if (beats[d].size() != expected.size()) begin
        fail($sformatf("%s: %0d copies sent, expected %0d", where, beats[d].size(), expected.size()));
      end
      for (int i = 0; i < expected.size() && i < beats[d].size(); i++) begin
        if (beats[d][i] != expected[i].word) begin
          fail($sformatf("%s: copy %0d is %016h, expected %016h (lane %0d slot %0d)", where, i, beats[d][i],
                         expected[i].word, expected[i].lane, expected[i].slot));
        end
      end
      total_displaced[d] += longint'((total > QUARTER_SLOTS ? QUARTER_SLOTS : total) - top.size());
      total_displaced_high[d] += longint'((total > QUARTER_SLOTS ? QUARTER_SLOTS : total) - top.size());
      total_model_dropped[d] += longint'(expected_dropped);
      if (late || partial_copies > 0) begin
        dropped_exact[d] = 1'b0;
      end
    end else begin
      int granted_bound;
      totals_exact[d] = 1'b0;
      dropped_exact[d] = 1'b0;
      granted_bound = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (frames_at.exists(record_key(lane, n))) begin
          frame_record record;
          record = frames_at[record_key(lane, n)];
          granted_bound += frame_copies(record, d, check_class == CHECK_LOOSE);
        end
      end
      if (granted_bound > QUARTER_SLOTS) begin
        granted_bound = QUARTER_SLOTS;
      end
      if (granted_bound > kept + removed) begin
        total_displaced_high[d] += longint'(granted_bound - kept - removed);
      end
    end
    beats[d].delete();
    beat_cycle[d].delete();
  endfunction

  // each destination's stream against the reference model's expected words
  function automatic void compare_model(int d, logic [63:0] data, logic last);
    logic [63:0] expected;
    bit expected_last;
    if (!model_started[d]) begin
      if (last && int'(data[11:0]) == 109) begin
        model_started[d] = 1'b1;
      end
      return;
    end
    if (model_position[d] >= model_count[d]) begin
      return;
    end
    expected = model_words[d][model_position[d]][63:0];
    expected_last = model_words[d][model_position[d]][64];
    model_position[d]++;
    if (data != expected || last != expected_last) begin
      fail($sformatf("dst%0d: word %016h last %0d, reference model expects %016h last %0d", d, data, last,
                     expected, expected_last));
    end
  endfunction

  // output monitors
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_dest
    bit stalled = 1'b0;
    logic [63:0] held_data = '0;
    logic held_last = 1'b0;

    always @(posedge core_clk) begin
      if (monitor_enable && core_rst_n) begin
        if (stalled && (!dst_valid[d] || dst_data[d] != held_data || dst_last[d] != held_last)) begin
          fail($sformatf("dst%0d: valid, data or last changed before ready", d));
        end
        if (dst_valid[d] && dst_ready[d]) begin
          if (model_mode) begin
            compare_model(d, dst_data[d], dst_last[d]);
          end
          if (dst_last[d]) begin
            check_frame(d, dst_data[d]);
          end else begin
            beats[d].push_back(dst_data[d]);
            beat_cycle[d].push_back(core_cycles);
          end
        end
        stalled = dst_valid[d] && !dst_ready[d];
        held_data = dst_data[d];
        held_last = dst_last[d];
      end else begin
        stalled = 1'b0;
      end
      if (core_quiet && dst_valid[d]) begin
        fail($sformatf("dst%0d: valid while the core is in reset", d));
      end
    end
  end

  // every output port once a core cycle, as two builds of the design must agree on them
  bit port_trace = 1'b0;

  initial begin
    port_trace = $test$plusargs("port_trace");
    if (port_trace) begin
      $display("port names%s s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid cfg_clk_out scan_out",
               destination_port_names());
    end
  end

  function automatic string destination_port_names();
    string names;
    names = "";
    for (int d = 0; d < DESTINATIONS; d++) begin
      names = {names, $sformatf(" dst%0d_valid dst%0d_data dst%0d_last", d, d, d)};
    end
    return names;
  endfunction

  // sampled a quarter period after the edge, where cfg_clk_out has settled too
  always @(posedge core_clk) begin
    if (port_trace) begin
      string values;
      #(core_period / 4.0);
      values = "";
      for (int d = 0; d < DESTINATIONS; d++) begin
        values = {values, $sformatf(" %b %016h %b", dst_valid[d], dst_data[d], dst_last[d])};
      end
      $display("port %0d%s %b %b %b %b %b %08h %b %b %b %07h", core_cycles, values, s_axi_awready, s_axi_wready, s_axi_bresp,
               s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, cfg_clk_out, scan_out);
    end
  end

  // AXI4-Lite master on the forwarded configuration clock
  bit axi_quiet = 1'b0;

  always @(posedge cfg_clk_out) begin
    if (axi_quiet) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)
          || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI transfer while the configuration side is in reset");
      end
    end
  end

  // the register helpers issue their accesses back to back, each from the falling edge at which the one
  // before it ended
  real register_access_end_ns = -1.0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input int order = 0,
                           input logic [3:0] strobe = 4'hF, output bit done, input bit back_to_back = 1'b0);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    cycles = 0;
    if (!back_to_back || $realtime != register_access_end_ns) begin
      @(negedge cfg_clk_out);
    end
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    while (!done) begin
      @(posedge cfg_clk_out);
      if (!cfg_rst_n) begin
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        axi_response_cycle = core_cycles;
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI write response before address and data at %04h", address));
        end
        if (s_axi_bresp != 2'b00) begin
          fail($sformatf("AXI write response %0d at %04h", s_axi_bresp, address));
        end
        done = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        axi_accept_cycle = core_cycles;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        axi_accept_cycle = core_cycles;
      end
      @(negedge cfg_clk_out);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (done) begin
        s_axi_bready = 1'b0;
      end
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("AXI write at %04h not answered", address));
        break;
      end
    end
    if (!done) begin
      @(negedge cfg_clk_out);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
    if (back_to_back) begin
      register_access_end_ns = $realtime;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output bit done,
                          input bit back_to_back = 1'b0);
    bit address_done;
    int cycles;
    address_done = 1'b0;
    done = 1'b0;
    data = '0;
    cycles = 0;
    if (!back_to_back || $realtime != register_access_end_ns) begin
      @(negedge cfg_clk_out);
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!done) begin
      @(posedge cfg_clk_out);
      if (!cfg_rst_n) begin
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!address_done) begin
          fail($sformatf("AXI read data before the address at %04h", address));
        end
        if (s_axi_rresp != 2'b00) begin
          fail($sformatf("AXI read response %0d at %04h", s_axi_rresp, address));
        end
        data = s_axi_rdata;
        done = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
      end
      @(negedge cfg_clk_out);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      if (done) begin
        s_axi_rready = 1'b0;
      end
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("AXI read at %04h not answered", address));
        break;
      end
    end
    if (!done) begin
      @(negedge cfg_clk_out);
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
    if (back_to_back) begin
      register_access_end_ns = $realtime;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit done;
    axi_write(address, data, 0, 4'hF, done, 1'b1);
    if (!done) begin
      fail($sformatf("write of %04h did not complete", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, data, done, 1'b1);
    if (!done) begin
      fail($sformatf("read of %04h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  function automatic logic [15:0] lane_address(int lane, int register_address);
    return 16'(32'h1000 + 32'h400 * lane + 4 * register_address);
  endfunction

  function automatic logic [15:0] counter_address(int destination, int counter);
    return 16'(32'h0100 + 32'h20 * destination + 4 * counter);
  endfunction

  // timing functions
  task automatic wait_crossing(int crossing);
    while (crossing_now < crossing) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ownership tables: entries 0..11 of each lane, the rest left invalid
  function automatic logic [31:0] table_entry(int lane, int chamber);
    int stream;
    int owner;
    int low;
    int high;
    logic [5:0] neighbors;
    logic [31:0] entry;
    stream = STREAM_SETUP;
    owner = (chamber + lane) % 6;
    low = random_range(stream, 24, 56);
    high = random_range(stream, 184, 224);
    neighbors = 6'(1 << ((owner + 1 + random_range(stream, 0, 4)) % 6));
    if (random_range(stream, 0, 2) == 0) begin
      neighbors = neighbors | 6'(1 << ((owner + 1 + random_range(stream, 0, 4)) % 6));
    end
    entry = '0;
    entry[0] = 1'b1;
    case (chamber)
      8: begin
        owner = 6;
        low = 64;
        high = 191;
      end
      9: begin
        owner = 7;
        neighbors = '0;
      end
      10: begin
        entry[0] = 1'b0;
      end
      11: begin
        low = 0;
        high = 255;
      end
      default: begin
      end
    endcase
    entry[3:1] = 3'(owner);
    entry[11:4] = 8'(low);
    entry[19:12] = 8'(high);
    entry[25:20] = neighbors;
    return entry;
  endfunction

  task automatic load_tables();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chamber = 0; chamber < 12; chamber++) begin
        logic [31:0] entry;
        entry = table_entry(lane, chamber);
        mark_class(crossing_now - 2, crossing_now + 2, CHECK_LOOSE);
        mark_table_change(crossing_now - 2, crossing_now);
        write_register(lane_address(lane, chamber), entry);
        table_shadow[lane][chamber] = entry;
        mark_class(crossing_now - 2, crossing_now + 2, CHECK_LOOSE);
        mark_table_change(crossing_now - 2, crossing_now);
      end
    end
  endtask

  task automatic clear_table_shadow();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chamber = 0; chamber < 64; chamber++) begin
        table_shadow[lane][chamber] = '0;
      end
    end
  endtask

  // lane skews within the accepted bound
  task automatic set_skews(real maximum_ns, bit one_phase);
    for (int lane = 0; lane < LANES; lane++) begin
      real skew;
      skew = one_phase ? 0.0 : maximum_ns * real'(random_range(STREAM_SETUP, 0, 999)) / 1000.0;
      if (lane_late[lane]) begin
        skew = 35.0 * rx_period;
      end
      lane_skew[lane] = skew;
      lane_offset_words[lane] = int'($floor(skew / rx_period));
      lane_phase[lane] = skew - real'(lane_offset_words[lane]) * rx_period;
    end
  endtask

  // reset of every domain at the start of a run; at the minimum length the first header a lane sees is
  // not known, otherwise each lane is released three words before a header
  bit minimum_start = 1'b0;

  task automatic start_run();
    for (int lane = 0; lane < LANES; lane++) begin
      int release_cycle;
      release_cycle = 16;
      while (!minimum_start && ((release_cycle - lane_offset_words[lane]) % 10 + 10) % 10 != 3) begin
        release_cycle++;
      end
      rx_assert_cycle[lane] = -100000;
      rx_release_cycle[lane] = release_cycle;
    end
    lanes_started = 1'b1;
    while (lane_cycle[0] < rx_release_cycle[0]) begin
      @(negedge core_clk);
    end
    if (!minimum_start) begin
      wait_core(2);
    end
    core_rst_n = 1'b1;
    release_core();
    @(negedge cfg_clk_out);
    cfg_rst_n = 1'b1;
    monitor_enable = 1'b1;
    repeat (9) @(negedge cfg_clk_out);
  endtask

  // alignment expected from the first good marker of the lowest enabled lane
  function automatic int first_aligned_frame();
    int lowest;
    lowest = 0;
    while (lowest < LANES - 1 && !control_shadow[lowest]) begin
      lowest++;
    end
    for (int n = 0; n < 400; n++) begin
      if (frames_at.exists(record_key(lowest, n)) && frames_at[record_key(lowest, n)].status == STATUS_OK) begin
        return n + 1;
      end
    end
    return -1;
  endfunction

  task automatic expect_alignment_start();
    for (int d = 0; d < DESTINATIONS; d++) begin
      sb_next[d] = -1;
      sb_start_exact[d] = 1'b1;
      sb_start_crossing[d] = -1;
      sb_loose_until[d] = -1;
    end
  endtask

  // a core reset drops what is in flight; the destinations start again after alignment
  task automatic core_reset_pulse(int cycles);
    int crossing;
    crossing = crossing_now;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_entered(crossing);
    wait_core(3);
    core_quiet = 1'b1;
    wait_core(cycles - 3);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
    core_reset_left();
  endtask

  // core_rst_n low over a window given in ns, neither end on a clock edge
  task automatic core_reset_window(real assert_ns, real release_ns);
    int crossing;
    crossing = crossing_now;
    if (assert_ns < $realtime || release_ns < assert_ns + 4.0 * core_period) begin
      fail($sformatf("core reset window %0.3f to %0.3f ns cannot be applied", assert_ns, release_ns));
      return;
    end
    #(assert_ns - $realtime);
    core_rst_n = 1'b0;
    core_reset_entered(crossing);
    wait_core(3);
    core_quiet = 1'b1;
    #(release_ns - $realtime);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
    core_reset_left();
  endtask

  function automatic void core_reset_entered(int crossing);
    for (int d = 0; d < DESTINATIONS; d++) begin
      sb_next[d] = -1;
      sb_start_exact[d] = 1'b0;
      beats[d].delete();
      beat_cycle[d].delete();
    end
    mark_class(crossing - 3, crossing + 5, CHECK_LOOSE);
  endfunction

  function automatic void core_reset_left();
    release_core();
    for (int d = 0; d < DESTINATIONS; d++) begin
      sb_start_crossing[d] = crossing_now - 1;
      total_kept[d] = 0;
      total_removed[d] = 0;
      total_trailer_dropped[d] = 0;
      total_model_dropped[d] = 0;
      total_uncertain_copies[d] = 0;
      total_displaced[d] = 0;
      total_displaced_high[d] = 0;
      total_stale_copies[d] = 0;
      total_frames[d] = 0;
      total_frames_dropped[d] = 0;
      total_dropped_runs[d] = 0;
      totals_exact[d] = 1'b0;
      dropped_exact[d] = 1'b0;
    end
    counter_epoch = crossing_now;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_counts_exact[lane] = 1'b0;
      count_lock_losses[lane] = 0;
      rx_reset_count[lane] = 0;
    end
  endfunction

  // drain the outputs with idle frames
  task automatic drain(int crossings);
    traffic_mode = TRAFFIC_IDLE;
    wait_crossing(crossing_now + crossings);
  endtask

  // the links stop sending headers: each lane loses lock once and sends nothing more, so that every
  // lane counter settles at a value that the records give exactly
  task automatic silence_links(int crossings);
    silent_from = crossing_now + 2;
    wait_crossing(silent_from + crossings);
  endtask

  // every frame up to the last traffic crossing came out at every destination
  function automatic void check_all_seen(int last_crossing);
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (sb_next[d] <= last_crossing) begin
        fail($sformatf("dst%0d: frames up to crossing %0d not all sent (next expected %0d)", d, last_crossing, sb_next[d]));
      end
    end
  endfunction

  task automatic check_range(input logic [15:0] address, input longint low, input longint high, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s at %04h reads %0d, expected %0d..%0d", what, address, data, low, high));
    end
  endtask

  // counters read back once the outputs are idle
  task automatic check_destination_counters();
    for (int d = 0; d < DESTINATIONS; d++) begin
      longint frames_sent;
      frames_sent = total_frames[d];
      check_range(counter_address(d, 0), frames_sent - total_frames_dropped[d], frames_sent + 3, $sformatf("dst%0d FRAMES_CLOSED", d));
      check_range(counter_address(d, 1), total_kept[d], total_kept[d], $sformatf("dst%0d COPIES_KEPT", d));
      // copies of lane frames numbered two or more crossings behind are passed as older and counted too
      if (dropped_by_balance[d]) begin
        check_balance(d);
      end else if (dropped_exact[d]) begin
        check_range(counter_address(d, 2), total_model_dropped[d] + total_stale_copies[d],
                    total_model_dropped[d] + total_stale_copies[d], $sformatf("dst%0d COPIES_DROPPED", d));
      end else if (late_lanes_used) begin
        check_range(counter_address(d, 2), total_trailer_dropped[d] + total_stale_copies[d], 64'hFFFFFFFF,
                    $sformatf("dst%0d COPIES_DROPPED", d));
      end else begin
        check_range(counter_address(d, 2), total_trailer_dropped[d] + total_stale_copies[d],
                    total_trailer_dropped[d] + total_uncertain_copies[d] + total_stale_copies[d],
                    $sformatf("dst%0d COPIES_DROPPED", d));
      end
      check_range(counter_address(d, 3), total_removed[d], total_removed[d], $sformatf("dst%0d COPIES_REMOVED", d));
      check_range(counter_address(d, 4), total_frames_dropped[d], total_frames_dropped[d], $sformatf("dst%0d FRAMES_DROPPED", d));
      check_range(counter_address(d, 5), total_displaced[d], total_displaced_high[d], $sformatf("dst%0d COPIES_DISPLACED", d));
    end
  endtask

  // every copy offered to a destination is kept, dropped, removed or displaced, once
  task automatic check_balance(int d);
    logic [31:0] kept;
    logic [31:0] dropped;
    logic [31:0] removed;
    logic [31:0] displaced;
    read_register(counter_address(d, 1), kept);
    read_register(counter_address(d, 2), dropped);
    read_register(counter_address(d, 3), removed);
    read_register(counter_address(d, 5), displaced);
    if (longint'(kept) + longint'(dropped) + longint'(removed) + longint'(displaced) != offered_copies[d]) begin
      fail($sformatf("dst%0d: %0d copies offered, %0d kept, %0d dropped, %0d removed and %0d displaced", d, offered_copies[d],
                     kept, dropped, removed, displaced));
    end
  endtask

  // copies that the lanes sent to each destination, from the records
  function automatic void count_offered();
    for (int d = 0; d < DESTINATIONS; d++) begin
      offered_copies[d] = 0;
    end
    foreach (records[key]) begin
      frame_record record;
      record = records[key];
      if (record.status != STATUS_OK && record.status != STATUS_FAILED) begin
        continue;
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        offered_copies[d] += longint'(frame_copies(record, d));
      end
    end
  endfunction

  // lane counters against the records since the last core reset; frames near that reset, near the read,
  // in a loose window or with an open outcome only widen the accepted range
  task automatic check_lane_counters(bit fifo_drops_allowed, bit exact = 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      int last;
      int good [2];
      int failed_frames [2];
      int segments [2];
      int unowned [2];
      if (lane_late[lane]) begin
        continue;
      end
      last = lane_crossing[lane];
      for (int k = 0; k < 2; k++) begin
        good[k] = 0;
        failed_frames[k] = 0;
        segments[k] = 0;
        unowned[k] = 0;
      end
      for (int n = counter_epoch - 3; n <= last; n++) begin
        frame_record record;
        bit certain;
        bit table_known;
        int frame_segments;
        int frame_unowned;
        if (!records.exists(record_key(lane, n))) begin
          continue;
        end
        record = records[record_key(lane, n)];
        certain = n >= counter_epoch + 2 && n <= last - 2;
        table_known = table_changes_tracked ? !table_change.exists(n) : class_of(n) != CHECK_LOOSE;
        frame_segments = 0;
        frame_unowned = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (record.slot_kind[s] == SLOT_SEGMENT) begin
            frame_segments++;
            if (!record.owned[s]) begin
              frame_unowned++;
            end
          end
        end
        // entries dropped at a full FIFO are never read
        frame_segments -= record.dropped_segments;
        case (record.status)
          STATUS_OK, STATUS_FAILED: begin
            if (record.marker_dropped) begin
            end else if (record.status == STATUS_OK) begin
              good[1]++;
              good[0] += int'(certain);
            end else begin
              failed_frames[1]++;
              failed_frames[0] += int'(certain);
            end
            segments[1] += frame_segments;
            segments[0] += certain ? frame_segments : 0;
            unowned[1] += table_known ? frame_unowned : frame_segments;
            unowned[0] += certain && table_known ? frame_unowned : 0;
          end
          STATUS_CUT: begin
            segments[1] += frame_segments;
            segments[0] += certain ? frame_segments : 0;
            unowned[1] += table_known ? frame_unowned : frame_segments;
            unowned[0] += certain && table_known ? frame_unowned : 0;
          end
          STATUS_ANY, STATUS_FAILED_OR_MISSING: begin
            good[1] += int'(record.status == STATUS_ANY);
            failed_frames[1]++;
            segments[1] += frame_segments;
            unowned[1] += frame_segments;
          end
          default: begin
          end
        endcase
      end
      check_range(lane_address(lane, 'h43), count_lock_losses[lane], count_lock_losses[lane] + rx_reset_count[lane],
                  $sformatf("lane %0d LOCK_LOSSES", lane));
      check_range(lane_address(lane, 'h41), good[0], good[1], $sformatf("lane %0d FRAMES_GOOD", lane));
      check_range(lane_address(lane, 'h42), failed_frames[0], failed_frames[1], $sformatf("lane %0d FRAMES_FAILED", lane));
      check_range(lane_address(lane, 'h44), segments[0], segments[1], $sformatf("lane %0d SEGMENTS", lane));
      check_range(lane_address(lane, 'h45), unowned[0], unowned[1], $sformatf("lane %0d UNOWNED", lane));
      if (!fifo_drops_allowed && fifo_drops_known[lane]) begin
        check_range(lane_address(lane, 'h46), fifo_drops_expected[lane], fifo_drops_expected[lane],
                    $sformatf("lane %0d FIFO_DROPS", lane));
      end
      if (exact && (good[0] != good[1] || failed_frames[0] != failed_frames[1] || segments[0] != segments[1]
                    || unowned[0] != unowned[1] || rx_reset_count[lane] != 0 || !fifo_drops_known[lane])) begin
        fail($sformatf("lane %0d counters not predicted exactly (good %0d..%0d, failed %0d..%0d, segments %0d..%0d, unowned %0d..%0d)",
                       lane, good[0], good[1], failed_frames[0], failed_frames[1], segments[0], segments[1], unowned[0], unowned[1]));
      end
    end
  endtask

  // lane and top status registers while traffic runs
  task automatic check_status(bit top_too);
    logic [31:0] data;
    int bx_now;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_late[lane]) begin
        continue;
      end
      bx_now = bx_add(bx_start, lane_crossing[lane] + lane_bx_offset[lane]);
      read_register(lane_address(lane, 'h40), data);
      if (data[1:0] != 2'b11) begin
        fail($sformatf("lane %0d STATUS %08h: not locked and aligned", lane, data));
      end else if (bx_add(int'(data[13:2]), -bx_now + 2) > 3) begin
        fail($sformatf("lane %0d STATUS tag %0d, link at bunch %0d", lane, data[13:2], bx_now));
      end
      if (data[31:14] != 0) begin
        fail($sformatf("lane %0d STATUS %08h: unused bits set", lane, data));
      end
    end
    if (top_too) begin
      bx_now = bx_add(bx_start, crossing_now);
      read_register(16'h0008, data);
      if (!data[0]) begin
        fail("STATUS: timer not aligned");
      end else if (bx_add(int'(data[27:16]), -bx_now + 3) > 4) begin
        fail($sformatf("STATUS bx_now %0d, lane 0 at bunch %0d", data[27:16], bx_now));
      end
      if (data[15:1] != 0 || data[31:28] != 0) begin
        fail($sformatf("STATUS %08h: unused bits set", data));
      end
    end
  endtask

  task automatic set_control(logic [7:0] value);
    mark_class(crossing_now - 2, crossing_now + 4, CHECK_LOOSE);
    write_register(16'h0000, {24'd0, value});
    control_shadow = value;
    mark_class(crossing_now - 2, crossing_now + 4, CHECK_LOOSE);
  endtask

  // common opening: reset, tables, wait for the first frames
  task automatic open_run(real skew_ns, bit one_phase);
    set_skews(skew_ns, one_phase);
    expect_alignment_start();
    start_run();
    open_tables();
  endtask

  task automatic open_tables();
    logic [31:0] data;
    if (control_shadow != 8'hFF) begin
      mark_class(0, crossing_now + 4, CHECK_LOOSE);
      write_register(16'h0000, {24'd0, control_shadow});
      mark_class(0, crossing_now + 4, CHECK_LOOSE);
    end
    read_register(lane_address(0, 'h47), data);
    table_depth = int'(data);
    if (table_depth < 24 || table_depth > 48) begin
      fail($sformatf("TABLE_DEPTH %0d outside 24..48", table_depth));
      table_depth = 32;
    end
    // status reads change the run's timing, so they have a switch of their own
    if ($test$plusargs("trace_status")) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_register(lane_address(lane, 'h40), data);
        $display("trace t=%0.3f crossing %0d: lane %0d STATUS %08h", $realtime, crossing_now, lane, data);
      end
      read_register(16'h0008, data);
      $display("trace t=%0.3f crossing %0d: STATUS %08h", $realtime, crossing_now, data);
    end
    load_tables();
  endtask

  // a table pattern that differs between entries in every field
  function automatic logic [31:0] table_pattern(int lane, int entry);
    logic [25:0] value;
    value[25:20] = 6'(entry ^ 'h15);
    value[19:12] = 8'(entry * 37 + lane * 11 + 5);
    value[11:4] = 8'(~(entry * 53 + lane));
    value[3:1] = 3'(entry + lane);
    value[0] = 1'(entry + 1);
    return {6'd0, value};
  endfunction

  // every entry of every table written before any is read back, once with a pattern and once with its
  // complement, so that an entry written by another address or read beside another shows
  task automatic check_table_patterns();
    int started;
    started = crossing_now;
    mark_class(started - 2, started + 2, CHECK_LOOSE);
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < table_depth; entry++) begin
          logic [31:0] value;
          value = table_pattern(lane, entry);
          if (pass == 1) begin
            value = ~value & 32'h03FF_FFFF;
          end
          write_register(lane_address(lane, entry), value);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < 64; entry++) begin
          logic [31:0] value;
          value = 32'h0;
          if (entry < table_depth) begin
            value = table_pattern(lane, entry);
            if (pass == 1) begin
              value = ~value & 32'h03FF_FFFF;
            end
          end
          expect_register(lane_address(lane, entry), value, $sformatf("lane %0d table entry %0d, pattern %0d", lane, entry, pass));
        end
      end
    end

    // the run's tables back
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < table_depth; entry++) begin
        write_register(lane_address(lane, entry), table_shadow[lane][entry]);
      end
    end
    mark_class(started - 2, crossing_now + 2, CHECK_LOOSE);
  endtask

  // runs
  task automatic run_workload();
    int first;
    int last;
    int retrain_first;
    default_class = CHECK_CONDITIONAL;
    strobe_word = 6;
    open_run(skew_cycles * core_period, 1'b0);
    wait_crossing(crossing_now + 1);
    first = crossing_now + 1;
    traffic_mode = TRAFFIC_WORKLOAD;
    for (int n = first; n < first + 160; n++) begin
      figure_frame[n] = 1'b1;
    end
    wait_crossing(first + 160);

    // lanes 0 to 3 lose lock every eight crossings and retrain: lock on the second header, copies from
    // the fourth frame after it, or two frames later where a CRC error hits the second training frame;
    // CRC errors once aligned carry FRAMES_FAILED and LOCK_LOSSES across several bits
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    retrain_first = crossing_now + 3;
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int base;
        base = retrain_first + 8 * round + 2 * lane;
        fault_plan[record_key(lane, base)] = FAULT_SYNC;
        if (round % 2 == 1) begin
          fault_plan[record_key(lane, base + 3)] = FAULT_CRC;
        end else begin
          fault_plan[record_key(lane, base + 6)] = FAULT_CRC;
          fault_plan[record_key(lane, base + 7)] = FAULT_CRC;
        end
      end
    end

    // lanes 4 and 5 take one bunch number error, which only fails its frame, or three in a row, which drop
    // the alignment until three more frames have trained it again
    for (int round = 0; round < 16; round++) begin
      for (int lane = 4; lane < 6; lane++) begin
        int base;
        base = retrain_first + 8 * round + 3 * (lane - 4);
        fault_plan[record_key(lane, base)] = FAULT_BUNCH;
        if (round % 2 == 1) begin
          fault_plan[record_key(lane, base + 1)] = FAULT_BUNCH;
          fault_plan[record_key(lane, base + 2)] = FAULT_BUNCH;
        end
      end
    end
    wait_crossing(retrain_first + 8 * 16 + 8);
    last = crossing_now;
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b1);
    check_status(1'b1);

    // counters once the links are silent, when the records give them exactly
    silence_links(4);
    check_lane_counters(1'b1);
    if (figure_expected == 0) begin
      fail("workload: no kept copies to measure");
    end else begin
      $display("FIGURE kept_copies_pct %0.4f", 100.0 * real'(figure_matched) / real'(figure_expected));
    end
  endtask

  // header-only frames on every link at random lane phases, with no AXI access until the idle stretch has
  // passed; then a lone segment at a time through the idle links, for the latency
  task automatic run_latency();
    int first;
    int trials;
    trials = 0;
    set_skews(skew_cycles * core_period, 1'b0);
    expect_alignment_start();
    stretch_tracking = 1'b1;
    start_run();
    while (!duty_done) begin
      @(negedge core_clk);
    end
    $display("idle stretch from %0.3f to %0.3f ns, crossings %0d to %0d", duty_from_ns, duty_to_ns,
             stretch_first + IDLE_SKIP, stretch_first + IDLE_SKIP + IDLE_CROSSINGS);
    check_status(1'b1);
    open_tables();
    wait_crossing(crossing_now + 1);
    first = crossing_now + 2;

    // a lone segment in the last slot of each lane in turn, header-only frames around it
    for (int trial = 0; trial < 12; trial++) begin
      int crossing;
      int lane;
      crossing = first + 3 * trial;
      lane = trial % LANES;
      plan_code[record_key(lane, crossing)] = trial >= 8 ? PLAN_LONE_MULTICAST : PLAN_LONE;
      plan_argument[record_key(lane, crossing)] = trial % DESTINATIONS;
    end
    for (int trial = 0; trial < 12; trial++) begin
      int crossing;
      longint latest_word;
      longint last_out;
      bit found;
      crossing = first + 3 * trial;
      wait_crossing(crossing + 3);
      latest_word = 0;
      found = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (word9_cycle.exists(record_key(lane, crossing)) && word9_cycle[record_key(lane, crossing)] > latest_word) begin
          latest_word = word9_cycle[record_key(lane, crossing)];
        end
      end
      last_out = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (last_copy_cycle.exists(d * 65536 + crossing)) begin
          found = 1'b1;
          if (last_copy_cycle[d * 65536 + crossing] > last_out) begin
            last_out = last_copy_cycle[d * 65536 + crossing];
          end
        end
      end
      if (!found) begin
        fail($sformatf("latency: the lone copy of crossing %0d did not come out", crossing));
      end else begin
        if (int'(last_out - latest_word) > latency_max) begin
          latency_max = int'(last_out - latest_word);
        end
        trials++;
      end
    end
    drain(4);
    check_all_seen(first + 36);
    check_destination_counters();
    check_lane_counters(1'b0);
    if (trials > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  task automatic run_contention();
    int crossing;
    int last;
    table_changes_tracked = 1'b1;
    // lane 7 lags three and a half crossings and starts disabled
    lane_late[7] = 1'b1;
    late_lanes_used = 1'b1;
    control_shadow = 8'h7F;
    strobe_word = 6;
    open_run(skew_cycles * core_period, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] entry;
      int owner;
      owner = lane % DESTINATIONS;
      entry = {6'd0, 6'h3F & ~(6'd1 << owner), 8'd150, 8'd100, 3'(owner), 1'b1};
      mark_table_change(crossing_now - 2, crossing_now);
      write_register(lane_address(lane, CHAMBER_EVERY_DEST), entry);
      table_shadow[lane][CHAMBER_EVERY_DEST] = entry;
      mark_table_change(crossing_now - 2, crossing_now);
    end
    wait_crossing(crossing_now + 1);
    crossing = crossing_now + 3;

    // more than eight copies at one destination
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      for (int lane = 0; lane < 7; lane++) begin
        plan_code[record_key(lane, crossing)] = PLAN_DEST;
        plan_argument[record_key(lane, crossing)] = 16 * 3 + (repeat_index % DESTINATIONS);
        plan_code[record_key(lane, crossing + 1)] = PLAN_IDLE;
      end
      crossing += 2;
    end

    // more than 32 copies at one destination, the best in the first slot of each lane
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int lane = 0; lane < 6; lane++) begin
        plan_code[record_key(lane, crossing)] = PLAN_DEST_TOP;
        plan_argument[record_key(lane, crossing)] = 16 * 6 + (repeat_index % DESTINATIONS);
      end
      plan_code[record_key(6, crossing)] = PLAN_IDLE;
      mark_class(crossing, crossing, CHECK_CONDITIONAL);
      for (int lane = 0; lane < 7; lane++) begin
        plan_code[record_key(lane, crossing + 1)] = PLAN_IDLE;
        plan_code[record_key(lane, crossing + 2)] = PLAN_IDLE;
      end
      crossing += 3;
    end

    // full random load, lane 7 still disabled
    wait_crossing(crossing);
    traffic_mode = TRAFFIC_FULL_RANDOM;
    mark_class(crossing, crossing + 20, CHECK_CONDITIONAL);
    wait_crossing(crossing + 20);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 2;
    wait_crossing(crossing + 24);

    // lanes 1 to 6 numbered one crossing ahead, each with six copies a frame to one destination: their
    // items wait at the ports for the open frame, so copy_ready falls behind full lane pipelines; the first
    // two frames carry three copies, since they wait for two frames closed at their deadlines, and more
    // copies would overflow the FIFO of a lane that leads lane 0 by the accepted skew
    crossing = crossing_now + 3;
    for (int lane = 1; lane <= 6; lane++) begin
      fault_plan[record_key(lane, crossing)] = FAULT_SYNC;
      offset_plan[record_key(lane, crossing + 1)] = 1;
      for (int n = crossing + 5; n < crossing + 14; n++) begin
        plan_code[record_key(lane, n)] = PLAN_DEST;
        plan_argument[record_key(lane, n)] = 16 * (n < crossing + 7 ? 3 : 6) + lane % DESTINATIONS;
      end
      fault_plan[record_key(lane, crossing + 14)] = FAULT_SYNC;
      offset_plan[record_key(lane, crossing + 15)] = 0;
    end
    wait_crossing(crossing + 22);

    // lanes 1 to 6 numbered far ahead wait at their ports for good: the FIFOs fill and drop, a segment
    // needing two free entries; the drops are read while the links are silent, then the lanes are disabled,
    // which drains them, and numbered as before
    crossing = crossing_now + 3;
    for (int lane = 1; lane <= 6; lane++) begin
      fault_plan[record_key(lane, crossing)] = FAULT_SYNC;
      offset_plan[record_key(lane, crossing + 1)] = 1000;
      for (int n = crossing + 5; n < crossing + 8; n++) begin
        plan_code[record_key(lane, n)] = PLAN_DEST;
        plan_argument[record_key(lane, n)] = 16 * 9 + lane % DESTINATIONS;
      end
      // two marker-only frames make the drops odd, so a counter bit that toggles on every increment stays set
      for (int n = crossing + 8; n < crossing + 10; n++) begin
        plan_code[record_key(lane, n)] = PLAN_IDLE;
      end
      // silent until the drain is done, since a frame behind a full FIFO would drop too
      for (int n = crossing + 10; n < crossing + 22; n++) begin
        fault_plan[record_key(lane, n)] = FAULT_SYNC;
      end
      offset_plan[record_key(lane, crossing + 12)] = 0;
    end
    wait_crossing(crossing + 13);
    for (int lane = 1; lane <= 6; lane++) begin
      check_range(lane_address(lane, 'h46), fifo_drops_expected[lane], fifo_drops_expected[lane],
                  $sformatf("lane %0d FIFO_DROPS with its FIFO full", lane));
    end
    if (crossing_now >= crossing + 20) begin
      fail("contention: the drops were read too late for the silent stretch");
    end
    set_control(8'h01);
    for (int lane = 1; lane <= 6; lane++) begin
      stall_active[lane] = 1'b0;
    end
    wait_crossing(crossing + 30);
    set_control(8'h7F);
    wait_crossing(crossing_now + 4);

    // lanes 0 to 6 numbered three crossings behind, each segment copied to every destination: every copy
    // passes its port as older and counts in COPIES_DROPPED, past 2048 at each destination
    crossing = crossing_now + 3;
    for (int lane = 0; lane <= 6; lane++) begin
      fault_plan[record_key(lane, crossing)] = FAULT_SYNC;
      offset_plan[record_key(lane, crossing + 1)] = -3;
      for (int n = crossing + 5; n < crossing + 39; n++) begin
        plan_code[record_key(lane, n)] = PLAN_EVERY_DEST;
      end
      fault_plan[record_key(lane, crossing + 39)] = FAULT_SYNC;
      offset_plan[record_key(lane, crossing + 40)] = 0;
    end
    wait_crossing(crossing + 46);
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (total_stale_copies[d] < 2048) begin
        fail($sformatf("dst%0d: only %0d copies numbered behind, short of 2048", d, total_stale_copies[d]));
      end
    end

    // lane 7 enabled but past every deadline: missing in every frame, its copies dropped
    set_control(8'hFF);
    wait_crossing(crossing_now + 20);
    last = crossing_now;
    drain(6);
    silence_links(4);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0, 1'b1);
  endtask

  task automatic run_crc_errors();
    int crossing;
    int last;
    table_changes_tracked = 1'b1;
    open_run(skew_cycles * core_period, 1'b0);
    wait_crossing(crossing_now + 1);
    crossing = crossing_now + 2;

    // a failed lane displaces good copies, which are lost at close
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan_code[record_key(lane, crossing)] = PLAN_IDLE;
      end
      plan_code[record_key(0, crossing)] = PLAN_RANK_LOW;
      plan_argument[record_key(0, crossing)] = 4;
      plan_code[record_key(1, crossing)] = PLAN_RANK_LOW;
      plan_argument[record_key(1, crossing)] = 4;
      plan_code[record_key(3, crossing)] = PLAN_RANK_HIGH;
      plan_argument[record_key(3, crossing)] = 8;
      fault_plan[record_key(3, crossing)] = FAULT_CRC;
      crossing += 2;
    end

    // forty copies to one destination, five from every lane with its best in slot 0: round robin grants every
    // lane's slot 0 among the first 32, so those eight are kept; each destination in turn
    wait_crossing(crossing);
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan_code[record_key(lane, crossing)] = PLAN_DEST_TOP;
        plan_argument[record_key(lane, crossing)] = 16 * 5 + destination;
        plan_code[record_key(lane, crossing + 1)] = PLAN_IDLE;
      end
      crossing += 2;
    end
    crossing += 1;

    // a lane disabled after some of its copies are granted and before its end marker: none of its copies of
    // that frame may leave, with or without a CRC error, and the trailer reports it neither failed nor missing;
    // the write is swept across the frame, and a trial counts where the write was answered before the
    // marker could reach the lane's copy channel
    wait_crossing(crossing);
    for (int trial = 0; trial < 12; trial++) begin
      int lane;
      int destination;
      int frame;
      int word;
      bit done;
      lane = (3 * trial + 1) % LANES;
      destination = trial % DESTINATIONS;
      word = 2 + trial / 2;
      frame = crossing_now + 3;
      for (int other = 0; other < LANES; other++) begin
        for (int n = frame - 1; n <= frame + 1; n++) begin
          plan_code[record_key(other, n)] = PLAN_IDLE;
        end
      end
      plan_code[record_key(lane, frame)] = PLAN_DEST;
      plan_argument[record_key(lane, frame)] = 16 * 9 + destination;
      if (trial % 2 == 1) begin
        fault_plan[record_key(lane, frame)] = FAULT_CRC;
      end
      disable_trial_lane[frame] = lane;
      disable_trial_dest[frame] = destination;
      disable_trial_copies[frame] = 0;
      disable_trial_removed[frame] = -1;
      disable_trial_reported[frame] = 1'b0;
      while (lane_cycle[lane] < lane_offset_words[lane] + 10 * frame + word) begin
        @(negedge core_clk);
      end
      mark_class(frame - 2, frame + 3, CHECK_LOOSE);
      control_shadow = 8'hFF & ~(8'd1 << lane);
      axi_write(16'h0000, {24'd0, control_shadow}, 0, 4'hF, done);
      disable_trial_response[frame] = axi_response_cycle;
      wait_crossing(frame + 2);
      set_control(8'hFF);
      wait_crossing(crossing_now + 2);
    end
    wait_crossing(crossing_now + 3);
    begin
      int reached [2];
      reached[0] = 0;
      reached[1] = 0;
      foreach (disable_trial_lane[frame]) begin
        int lane;
        bit certain;
        lane = disable_trial_lane[frame];
        certain = word9_cycle.exists(record_key(lane, frame))
                  && disable_trial_response[frame] + 2 <= word9_cycle[record_key(lane, frame)] + 6;
        if (trace) begin
          $display("trace frame %0d lane %0d: write answered %0d cycles after word 9, %0d removed, %0d copies sent",
                   frame, lane, disable_trial_response[frame] - word9_cycle[record_key(lane, frame)],
                   disable_trial_removed[frame], disable_trial_copies[frame]);
        end
        if (disable_trial_removed[frame] < 0) begin
          fail($sformatf("crossing %0d: no trailer at dst%0d for the frame of the disabled lane %0d", frame,
                         disable_trial_dest[frame], lane));
          continue;
        end
        if (!certain) begin
          continue;
        end
        if (disable_trial_copies[frame] != 0) begin
          fail($sformatf("crossing %0d: %0d copies of lane %0d sent, although it was disabled before its end marker", frame,
                         disable_trial_copies[frame], lane));
        end
        if (disable_trial_reported[frame]) begin
          fail($sformatf("crossing %0d: lane %0d reported failed or missing at dst%0d while disabled", frame, lane,
                         disable_trial_dest[frame]));
        end
        if (disable_trial_removed[frame] > 0) begin
          reached[int'(records[record_key(lane, frame)].fault == FAULT_CRC)]++;
        end
      end
      if (reached[0] == 0 || reached[1] == 0) begin
        fail($sformatf("a lane disabled between granted copies and its end marker: %0d good and %0d failed frames reached",
                       reached[0], reached[1]));
      end
    end
    crossing = crossing_now + 2;

    // random failures under light traffic, format errors among them
    wait_crossing(crossing);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    for (int n = crossing; n < crossing + 60; n++) begin
      int lane;
      lane = random_range(STREAM_TEST, 0, LANES - 1);
      if (random_range(STREAM_TEST, 0, 2) == 0) begin
        fault_plan[record_key(lane, n)] = FAULT_CRC;
      end else if (random_range(STREAM_TEST, 0, 3) == 0) begin
        plan_code[record_key(lane, n)] = PLAN_FORMAT;
        plan_argument[record_key(lane, n)] = random_range(STREAM_TEST, 0, 8);
      end
    end
    wait_crossing(crossing + 60);
    last = crossing_now;
    drain(4);
    silence_links(4);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0, 1'b1);
  endtask

  // header faults and lost lock; then in the same run the lock search after an rx reset, a frame that passed
  // on full and lost its marker to an rx reset, and a lane held ahead with an rx reset alone
  task automatic run_lock_loss();
    int crossing;
    int last;
    logic [31:0] data;
    open_run(skew_cycles * core_period, 1'b0);
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    crossing = crossing_now + 3;

    // one header bit error in the bunch number fails only that frame
    fault_plan[record_key(2, crossing)] = FAULT_BUNCH;
    header_flip[record_key(2, crossing)] = 12'h001;
    fault_plan[record_key(5, crossing + 2)] = FAULT_BUNCH;
    header_flip[record_key(5, crossing + 2)] = 12'h800;

    // lost lock on lane 4: nothing until it has locked and trained again, and a CRC error in its first
    // training frame starts the training over
    fault_plan[record_key(4, crossing + 5)] = FAULT_SYNC;
    fault_plan[record_key(4, crossing + 7)] = FAULT_CRC;

    // lost lock on lane 0 to a segment word in its header's place, with the top quality toward destination 1:
    // the word is no slot, so it gives no copy, and the frame before it keeps its copies
    fault_plan[record_key(0, crossing + 5)] = FAULT_SEGMENT_HEADER;

    // three bunch number errors in a row on lane 6 drop its alignment
    fault_plan[record_key(6, crossing + 8)] = FAULT_BUNCH;
    header_flip[record_key(6, crossing + 8)] = 12'h010;
    fault_plan[record_key(6, crossing + 9)] = FAULT_BUNCH;
    header_flip[record_key(6, crossing + 9)] = 12'h004;
    fault_plan[record_key(6, crossing + 10)] = FAULT_BUNCH;
    header_flip[record_key(6, crossing + 10)] = 12'h100;

    // a header missing while the lane still searches, closes at other deadlines
    fault_plan[record_key(1, crossing + 20)] = FAULT_SYNC;
    fault_plan[record_key(1, crossing + 22)] = FAULT_SYNC;
    fault_plan[record_key(3, crossing + 30)] = FAULT_SYNC;

    // lane 2 reset after its frame's copies and before its marker: missing at the deadline, copies removed
    plan_code[record_key(2, crossing + 34)] = PLAN_DEST;
    plan_argument[record_key(2, crossing + 34)] = 16 * 3 + 1;
    cut_plan[record_key(2, crossing + 34)] = 1'b1;
    rx_plan_length[2] = 16;
    rx_plan_assert[2] = lane_offset_words[2] + 10 * (crossing + 34) + 8;

    // retraining is seen in the lane's status
    wait_crossing(crossing + 13);
    read_register(lane_address(6, 'h40), data);
    if (data[1] != 1'b0) begin
      fail($sformatf("lane 6 STATUS %08h: still aligned after three bunch number errors", data));
    end
    wait_crossing(crossing + 18);
    mark_class(crossing + 17, crossing + 30, CHECK_CONDITIONAL);
    write_register(16'h0004, 32'd3);
    wait_crossing(crossing + 29);
    write_register(16'h0004, 32'd40);
    wait_crossing(crossing + 46);
    write_register(16'h0004, 32'd24);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);

    lock_search();
    pass_flag_at_close();
    lane_ahead();
  endtask

  // an unlocked lane sees a stray sync word k words ahead of header n and no header ten words after the stray,
  // so headers n and n + 1 lock it, n + 1 to n + 3 train its tag and n + 4 is its first frame with copies
  task automatic lock_search();
    int crossing;
    int last;
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    crossing = crossing_now + 3;
    for (int distance = 1; distance <= 9; distance++) begin
      int lane;
      lane = 1 + distance % 7;

      // rx reset in word 6 of a header-only frame, which then gets no marker
      plan_code[record_key(lane, crossing)] = PLAN_IDLE;
      cut_plan[record_key(lane, crossing)] = 1'b1;
      rx_plan_length[lane] = 16;
      rx_plan_assert[lane] = lane_offset_words[lane] + 10 * crossing + 6;

      // stray word in the first frame after the release, header n in the next
      fault_plan[record_key(lane, crossing + 3)] = FAULT_STRAY;
      stray_plan[record_key(lane, crossing + 3)] = distance;
      plan_code[record_key(lane, crossing + 8)] = PLAN_DEST;
      plan_argument[record_key(lane, crossing + 8)] = 16 * 4 + distance % DESTINATIONS;
      wait_crossing(crossing - 2);
      crossing += 12;
    end
    wait_crossing(crossing + 2);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // A pass on full lasts only until its destination closes the frame, which matters where the lane frame of
  // the pass has lost its marker. Lane 5, numbered nine crossings ahead, sends three copies of frame Y to
  // destination 0 before an rx reset in word 6 cuts the frame, and its frame Y + 7 waits behind them, so its
  // port is full when Y opens. Lane 5 misses Y - 1, so Y opens at a deadline with lower-ranked copies of lanes
  // 1, 2, 4 and 6 waiting, and a copy of lane 5 passes on full. Y closes at its deadline. Y + 7 opens the same
  // way with ten items in lane 5's port, and none of its copies may pass.
  task automatic pass_flag_at_close();
    int lane;
    int base;
    int cut;
    int tag;
    logic [31:0] dropped_first;
    logic [31:0] dropped_cut;
    logic [31:0] dropped_next;
    lane = 5;
    ahead_bounded[lane] = 1'b1;
    traffic_mode = TRAFFIC_IDLE;
    wait_crossing(crossing_now + 1);
    base = crossing_now + 3;
    cut = base + 5;
    tag = cut + 9;

    // numbered nine ahead after a lock loss; the first frame sent is cut in word 6 after three copies
    fault_plan[record_key(lane, base)] = FAULT_SYNC;
    offset_plan[record_key(lane, base + 1)] = 9;
    plan_code[record_key(lane, cut)] = PLAN_RANK_HIGH;
    plan_argument[record_key(lane, cut)] = 3;
    cut_plan[record_key(lane, cut)] = 1'b1;
    rx_plan_length[lane] = 16;
    rx_plan_assert[lane] = lane_offset_words[lane] + 10 * cut + 6;
    plan_code[record_key(lane, cut + 7)] = PLAN_RANK_HIGH;
    plan_argument[record_key(lane, cut + 7)] = 9;

    // silent until its last frame has closed, then numbered as the others
    for (int n = cut + 8; n < cut + 15; n++) begin
      fault_plan[record_key(lane, n)] = FAULT_SYNC;
    end
    offset_plan[record_key(lane, cut + 15)] = 0;

    // the other lanes' copies of Y and Y + 7, ranked below lane 5's
    for (int other = 1; other < 7; other++) begin
      if (other == 3 || other == lane) begin
        continue;
      end
      plan_code[record_key(other, tag)] = PLAN_RANK_LOW;
      plan_argument[record_key(other, tag)] = 3;
      plan_code[record_key(other, tag + 7)] = PLAN_RANK_LOW;
      plan_argument[record_key(other, tag + 7)] = 3;
    end
    mark_class(tag, tag, CHECK_CONDITIONAL);
    lanes_only[tag] = 1'b1;

    wait_crossing(tag - 1);
    read_register(counter_address(0, 2), dropped_first);
    wait_crossing(tag + 3);
    read_register(counter_address(0, 2), dropped_cut);
    if (dropped_cut == dropped_first || dropped_cut > dropped_first + 3) begin
      fail($sformatf("pass flag: COPIES_DROPPED of dst0 went from %0d to %0d over crossing %0d, where one to three copies of lane %0d pass on full",
                     dropped_first, dropped_cut, tag, lane));
    end
    wait_crossing(tag + 10);
    read_register(counter_address(0, 2), dropped_next);
    if (dropped_next != dropped_cut) begin
      fail($sformatf("pass flag: %0d copies of lane %0d's frame after its cut frame counted in COPIES_DROPPED of dst0, from a port that was not full",
                     dropped_next - dropped_cut, lane));
    end
    wait_crossing(cut + 24);
    ahead_bounded[lane] = 1'b0;
  endtask

  // items of a lane that no destination has opened yet: the frames the lane has sent or is sending whose tag is
  // newer than lane 0's crossing, since no destination opens a frame before lane 0 has ended the one before it
  function automatic int items_waiting(int lane);
    int count;
    count = 0;
    for (int n = lane_crossing[lane] - 8; n <= lane_crossing[lane]; n++) begin
      frame_record record;
      if (!records.exists(record_key(lane, n))) begin
        continue;
      end
      record = records[record_key(lane, n)];
      if (record.status != STATUS_OK && record.status != STATUS_FAILED && record.status != STATUS_CUT) begin
        continue;
      end
      if (record.dest_crossing <= lane_crossing[0]) begin
        continue;
      end
      for (int s = 0; s < SLOTS; s++) begin
        count += int'(record.slot_kind[s] == SLOT_SEGMENT);
      end
      count += int'(n < lane_crossing[lane] && record.status != STATUS_CUT);
    end
    return count;
  endfunction

  // the six counters of one lane against every record since the last core reset, once its link is silent
  task automatic check_lane_exact(int lane, string what);
    int good;
    int failed_frames;
    int segments;
    int unowned;
    good = 0;
    failed_frames = 0;
    segments = 0;
    unowned = 0;
    for (int n = counter_epoch; n <= lane_crossing[lane]; n++) begin
      frame_record record;
      if (!records.exists(record_key(lane, n))) begin
        continue;
      end
      record = records[record_key(lane, n)];
      if (record.status == STATUS_ANY || record.status == STATUS_FAILED_OR_MISSING) begin
        fail($sformatf("%s: lane %0d frame %0d has no predicted outcome", what, lane, n));
      end
      if (record.status != STATUS_OK && record.status != STATUS_FAILED && record.status != STATUS_CUT) begin
        continue;
      end
      good += int'(record.status == STATUS_OK);
      failed_frames += int'(record.status == STATUS_FAILED);
      for (int s = 0; s < SLOTS; s++) begin
        if (record.slot_kind[s] == SLOT_SEGMENT) begin
          segments++;
          unowned += int'(!record.owned[s]);
        end
      end
    end
    check_range(lane_address(lane, 'h41), good, good, $sformatf("%s: lane %0d FRAMES_GOOD", what, lane));
    check_range(lane_address(lane, 'h42), failed_frames, failed_frames, $sformatf("%s: lane %0d FRAMES_FAILED", what, lane));
    check_range(lane_address(lane, 'h43), count_lock_losses[lane], count_lock_losses[lane],
                $sformatf("%s: lane %0d LOCK_LOSSES", what, lane));
    check_range(lane_address(lane, 'h44), segments, segments, $sformatf("%s: lane %0d SEGMENTS", what, lane));
    check_range(lane_address(lane, 'h45), unowned, unowned, $sformatf("%s: lane %0d UNOWNED", what, lane));
    check_range(lane_address(lane, 'h46), 0, 0, $sformatf("%s: lane %0d FIFO_DROPS", what, lane));
  endtask

  // Lane 3 is numbered three crossings ahead of the others, which send header-only frames, so its items wait
  // at its port for frames that the destinations have not opened: the port and the three core registers fill
  // and the FIFO holds the rest. An rx reset alone at its minimum length then comes while the FIFO holds
  // entries, and the lane is numbered as the others again after a lock loss.
  // While the lane sends no marker the destinations close at their deadlines, which come a crossing after
  // lane 0's markers, so the first frame that the lane sends again is opened only when it has sent five.
  // Two frames of nine segments and two header-only frames in every four, with three header-only frames
  // after each gap, keep those five frames and any three in steady traffic at 23 items or fewer, short of
  // the 31 that the port, the core registers and the FIFO hold.
  task automatic lane_ahead();
    int lane;
    int crossing;
    int cut;
    int catch_up;
    int waiting;
    int last;
    lane = 3;
    ahead_bounded[lane] = 1'b1;
    traffic_mode = TRAFFIC_IDLE;
    wait_crossing(crossing_now + 1);
    crossing = crossing_now + 3;

    // numbered three ahead, two full frames and two header-only ones in turn; the lane sends again from the
    // fifth frame after a lock loss and from the seventh after an rx reset
    fault_plan[record_key(lane, crossing)] = FAULT_SYNC;
    offset_plan[record_key(lane, crossing + 1)] = 3;
    cut = crossing + 18;
    catch_up = crossing + 36;
    for (int n = crossing + 5; n < catch_up; n++) begin
      int first;
      first = n < cut ? crossing + 8 : cut + 10;
      plan_code[record_key(lane, n)] = n >= first && (n - first) % 4 < 2 ? PLAN_PAIRS : PLAN_IDLE;
    end

    // rx reset in word 6 of a frame after two full ones, with three segments before it and no marker
    plan_code[record_key(lane, cut)] = PLAN_DEST;
    plan_argument[record_key(lane, cut)] = 16 * 3 + 2;
    cut_plan[record_key(lane, cut)] = 1'b1;

    // numbered as the others again, with full frames after training
    fault_plan[record_key(lane, catch_up)] = FAULT_SYNC;
    offset_plan[record_key(lane, catch_up + 1)] = 0;
    for (int n = catch_up + 7; n < catch_up + 10; n++) begin
      plan_code[record_key(lane, n)] = PLAN_PAIRS;
    end

    // counters before the rx reset
    wait_crossing(cut - 5);
    check_range(lane_address(lane, 'h43), count_lock_losses[lane], count_lock_losses[lane],
                $sformatf("lane %0d LOCK_LOSSES ahead of the others", lane));
    check_range(lane_address(lane, 'h46), 0, 0, $sformatf("lane %0d FIFO_DROPS ahead of the others", lane));
    if (lane_crossing[lane] >= cut - 1) begin
      fail("lane_ahead: the counters were read too late for the rx reset");
    end
    rx_plan_length[lane] = 16;
    rx_plan_assert[lane] = lane_offset_words[lane] + 10 * cut + 6;
    while (rx_assert_cycle[lane] != lane_offset_words[lane] + 10 * cut + 6) begin
      @(negedge core_clk);
    end
    waiting = items_waiting(lane);
    $display("lane_ahead: lane %0d holds %0d items at its rx reset, at least %0d of them in its FIFO", lane, waiting,
             waiting - PORT_ENTRIES - 3);
    if (waiting <= PORT_ENTRIES + 3) begin
      fail($sformatf("lane_ahead: lane %0d holds only %0d items at its rx reset, its FIFO may be empty", lane, waiting));
    end

    // an rx reset counts no lock loss and drops nothing
    wait_crossing(cut + 8);
    check_range(lane_address(lane, 'h43), count_lock_losses[lane], count_lock_losses[lane],
                $sformatf("lane %0d LOCK_LOSSES after its rx reset", lane));
    check_range(lane_address(lane, 'h46), 0, 0, $sformatf("lane %0d FIFO_DROPS after its rx reset", lane));

    wait_crossing(catch_up + 12);
    last = crossing_now;
    drain(6);
    silence_links(4);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
    check_lane_exact(lane, "lane_ahead");
  endtask

  task automatic run_backpressure();
    int crossing;
    int last;
    table_changes_tracked = 1'b1;
    open_run(skew_cycles * core_period, 1'b0);
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    crossing = crossing_now + 2;
    ready_mode[1] = READY_RANDOM;
    ready_mode[0] = READY_LOW;
    ready_mode[2] = READY_LOW;
    wait_crossing(crossing + 12);
    ready_mode[0] = READY_HIGH;
    wait_crossing(crossing + 30);
    ready_mode[2] = READY_HIGH;
    ready_mode[3] = READY_LOW;
    wait_crossing(crossing + 33);
    ready_mode[3] = READY_HIGH;
    ready_mode[4] = READY_LOW;
    wait_crossing(crossing + 37);
    ready_mode[4] = READY_HIGH;
    ready_mode[5] = READY_RANDOM;
    wait_crossing(crossing + 50);

    // a full ring at every other destination too
    ready_mode[1] = READY_LOW;
    ready_mode[3] = READY_LOW;
    ready_mode[5] = READY_HIGH;
    wait_crossing(crossing + 58);
    ready_mode[1] = READY_HIGH;
    ready_mode[3] = READY_HIGH;
    ready_mode[4] = READY_LOW;
    ready_mode[5] = READY_LOW;
    wait_crossing(crossing + 66);
    ready_mode[4] = READY_RANDOM;
    ready_mode[5] = READY_HIGH;
    wait_crossing(crossing + 70);
    last = crossing_now;
    drain(3);
    for (int d = 0; d < DESTINATIONS; d++) begin
      ready_mode[d] = READY_HIGH;
    end
    drain(3);
    silence_links(4);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0, 1'b1);
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (total_dropped_runs[d] == 0) begin
        fail($sformatf("backpressure: no dropped run at dst%0d", d));
      end
    end
  endtask

  // every lane to one busy destination in slots 0 to 7 and to another destination in slot 8: the other
  // destination keeps every copy with no lane missing, the busy one a full sorter, and no FIFO drops; then a
  // uniform load with every segment to two destinations, 24 copies a frame at each, with no lane missing
  task automatic run_hot_spot();
    logic [31:0] data;
    int first;
    int last;
    table_changes_tracked = 1'b1;
    set_skews(skew_cycles * core_period, 1'b0);
    expect_alignment_start();
    start_run();
    read_register(lane_address(0, 'h47), data);
    table_depth = int'(data);
    if (table_depth < 25 || table_depth > 48) begin
      fail($sformatf("hot_spot: TABLE_DEPTH %0d leaves no chamber above 23", table_depth));
      return;
    end

    // hot spot: chambers 0 to 23 owned by the busy destination alone, the rest by the other one
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chamber = 0; chamber < table_depth; chamber++) begin
        logic [31:0] entry;
        int owner;
        owner = chamber < 24 ? busy_destination : other_destination;
        entry = {6'd0, 6'd0, 8'd239, 8'd16, 3'(owner), 1'b1};
        mark_table_change(crossing_now - 2, crossing_now);
        write_register(lane_address(lane, chamber), entry);
        table_shadow[lane][chamber] = entry;
        mark_table_change(crossing_now - 2, crossing_now);
      end
    end
    wait_crossing(crossing_now + 3);
    first = crossing_now + 2;
    mark_class(first, first + 59, CHECK_CONDITIONAL);
    // the last hot frame is followed by header-only frames, which never fill a port, so its blocked copies at
    // the busy destination wait for its deadline
    full_sorter_destination = busy_destination;
    full_sorter_from = first;
    full_sorter_to = first + 58;
    for (int n = first; n < first + 60; n++) begin
      strict_destination[n] = other_destination;
      for (int lane = 0; lane < LANES; lane++) begin
        plan_code[record_key(lane, n)] = PLAN_HOT;
      end
    end
    wait_crossing(first + 64);

    // uniform load: chamber s of lane l owned by (9 l + s) mod 6, with the next destination as neighbor for a
    // strip below the bounds; 24 copies in every frame are more than a destination takes over a crossing with
    // its close, so some copies may pass in a full port, while every lane still ends every frame
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chamber = 0; chamber < SLOTS; chamber++) begin
        logic [31:0] entry;
        int owner;
        owner = (SLOTS * lane + chamber) % DESTINATIONS;
        entry = {6'd0, 6'(1 << ((owner + 1) % DESTINATIONS)), 8'd200, 8'd40, 3'(owner), 1'b1};
        mark_table_change(crossing_now - 2, crossing_now);
        write_register(lane_address(lane, chamber), entry);
        table_shadow[lane][chamber] = entry;
        mark_table_change(crossing_now - 2, crossing_now);
      end
    end
    wait_crossing(crossing_now + 3);
    first = crossing_now + 2;
    mark_class(first, first + 19, CHECK_CONDITIONAL);
    for (int n = first; n < first + 20; n++) begin
      lanes_only[n] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        plan_code[record_key(lane, n)] = PLAN_PAIRS;
      end
    end
    wait_crossing(first + 20);
    last = crossing_now;
    drain(6);
    check_all_seen(last);
    count_offered();
    for (int d = 0; d < DESTINATIONS; d++) begin
      dropped_by_balance[d] = 1'b1;
    end
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  task automatic run_axi_tables();
    logic [31:0] data;
    logic [31:0] value;
    bit write_done;
    bit read_done;
    int last;
    open_run(skew_cycles * core_period, 1'b0);

    // register map
    expect_register(16'h0000, 32'h0000_00FF, "CONTROL after reset");
    read_register(16'h0004, data);
    if (data[31:6] != 0) begin
      fail($sformatf("DEADLINE reset value %08h has bits above 5", data));
    end
    deadline_reset_value = int'(data);
    if (deadline_reset_value != 24) begin
      fail($sformatf("DEADLINE resets to %0d, the rate model's value is 24", deadline_reset_value));
    end
    write_register(16'h0004, 32'hFFFF_FFFF);
    expect_register(16'h0004, 32'h0000_003F, "DEADLINE");
    write_register(16'h0004, 32'(deadline_reset_value));
    expect_register(16'h0004, 32'(deadline_reset_value), "DEADLINE");
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, 'h47), data);
      if (int'(data) != table_depth) begin
        fail($sformatf("lane %0d TABLE_DEPTH %0d, lane 0 has %0d", lane, data, table_depth));
      end
    end

    // table entries keep bits 25:0; the rest read 0
    for (int i = 0; i < 24; i++) begin
      int lane;
      int entry;
      lane = random_range(STREAM_TEST, 0, LANES - 1);
      entry = random_range(STREAM_TEST, 12, table_depth - 1);
      value = random_next(STREAM_TEST);
      write_register(lane_address(lane, entry), value);
      expect_register(lane_address(lane, entry), value & 32'h03FF_FFFF, $sformatf("lane %0d table entry %0d", lane, entry));
      write_register(lane_address(lane, entry), 32'h0);
    end

    // the traffic entries read back as loaded, then every entry of every lane takes the two patterns
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 12; entry++) begin
        expect_register(lane_address(lane, entry), table_shadow[lane][entry], $sformatf("lane %0d table entry %0d", lane, entry));
      end
    end
    check_table_patterns();

    // unmapped addresses read 0 and ignore writes
    begin
      logic [15:0] unmapped [12];
      unmapped[0] = 16'h000C;
      unmapped[1] = 16'h0010;
      unmapped[2] = 16'h00FC;
      unmapped[3] = 16'h0118;
      unmapped[4] = 16'h01C0;
      unmapped[5] = 16'h0FFC;
      unmapped[6] = 16'h3000;
      unmapped[7] = 16'hFFFC;
      unmapped[8] = lane_address(3, 'h48);
      unmapped[9] = lane_address(5, 'hFF);
      unmapped[10] = lane_address(2, table_depth);
      unmapped[11] = lane_address(7, 'h3F);
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hA5A5_5A5A);
        expect_register(unmapped[i], 32'h0, "unmapped address");
      end
      expect_register(16'h0000, 32'h0000_00FF, "CONTROL after unmapped writes");
      expect_register(16'h0004, 32'(deadline_reset_value), "DEADLINE after unmapped writes");
    end

    // counters and constants are read-only
    write_register(lane_address(4, 'h47), 32'h0000_0011);
    expect_register(lane_address(4, 'h47), 32'(table_depth), "TABLE_DEPTH after a write");
    write_register(lane_address(4, 'h43), 32'h0000_0011);
    expect_register(lane_address(4, 'h43), 32'h0, "LOCK_LOSSES after a write");
    write_register(counter_address(2, 1), 32'h0000_0011);
    expect_register(counter_address(2, 1), 32'h0, "COPIES_KEPT after a write");
    write_register(16'h0008, 32'h0);

    // address and data in either order, strobes ignored
    axi_write(lane_address(1, 20), 32'h0012_3457, 1, 4'hF, write_done);
    expect_register(lane_address(1, 20), 32'h0012_3457, "write with address first");
    axi_write(lane_address(1, 20), 32'h0023_4569, 2, 4'hF, write_done);
    expect_register(lane_address(1, 20), 32'h0023_4569, "write with data first");
    axi_write(lane_address(1, 20), 32'h0034_567B, 0, 4'h1, write_done);
    expect_register(lane_address(1, 20), 32'h0034_567B, "write with one strobe");
    write_register(lane_address(1, 20), 32'h0);

    // a write and a read of one address together: the write completes first
    for (int i = 0; i < 6; i++) begin
      logic [15:0] address;
      address = i % 2 == 0 ? 16'h0004 : lane_address(i, 21);
      value = i % 2 == 0 ? 32'(random_range(STREAM_TEST, 0, 63)) : random_next(STREAM_TEST) & 32'h03FF_FFFF;
      fork
        axi_write(address, value, i % 3, 4'hF, write_done);
        begin
          repeat (i / 2) @(negedge cfg_clk_out);
          axi_read(address, data, read_done);
        end
      join
      if (!read_done || data != value) begin
        fail($sformatf("read beside a write at %04h returned %08h, expected the new %08h", address, data, value));
      end
      expect_register(address, value, "after a write beside a read");
    end
    write_register(16'h0004, 32'(deadline_reset_value));
    for (int i = 1; i < 6; i += 2) begin
      write_register(lane_address(i, 21), 32'h0);
    end

    // traffic with a table change in an idle stretch
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 5;
    wait_crossing(crossing_now + 6);

    // no lane enabled for several crossings in traffic: one trailer a crossing, each at its deadline
    set_control(8'h00);
    begin
      int disabled_at;
      disabled_at = crossing_now;
      for (int n = disabled_at + 2; n <= disabled_at + 5; n++) begin
        deadline_only[n] = 1'b1;
      end
      wait_crossing(disabled_at + 8);
    end
    set_control(8'hFF);
    wait_crossing(crossing_now + 8);
    if (deadline_phase < 0) begin
      fail("no trailer seen while no lane was enabled");
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_crossing(crossing_now + 4);
    mark_class(crossing_now - 1, crossing_now + 30, CHECK_LOOSE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chamber = 0; chamber < 8; chamber++) begin
        value = table_entry(lane, chamber);
        value[3:1] = 3'((chamber + lane + 3) % 6);
        table_shadow[lane][chamber] = value;
        write_register(lane_address(lane, chamber), value);
      end
    end
    wait_crossing(crossing_now + 3);
    traffic_mode = TRAFFIC_LIGHT;

    // a counter read during increments returns a value between those before and after the access
    for (int i = 0; i < 24; i++) begin
      longint sent_before;
      longint sent_after;
      int destination;
      destination = i % DESTINATIONS;
      sent_before = total_kept[destination] + longint'(beats[destination].size());
      read_register(counter_address(destination, 1), data);
      sent_after = total_kept[destination] + longint'(beats[destination].size());
      if (longint'(data) < sent_before || longint'(data) > sent_after) begin
        fail($sformatf("dst%0d COPIES_KEPT read %0d while %0d..%0d copies were sent", destination, data, sent_before, sent_after));
      end
      wait_core(random_range(STREAM_TEST, 3, 40));
    end
    wait_crossing(crossing_now + 4);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // rx resets alone, swept across the words of a frame
  task automatic reset_rx();
    int last;
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 5;
    for (int i = 0; i < 12; i++) begin
      int lane;
      int target;
      lane = (i * 3) % LANES;
      target = lane_cycle[lane] + 40 + i;
      rx_plan_length[lane] = 16;
      rx_plan_assert[lane] = target;
      wait_crossing(crossing_now + 8);
    end
    wait_crossing(crossing_now + 4);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // core resets alone, swept across the crossing and the strobe phase, with an access right after each;
  // then the timer's alignment from the lowest enabled lane and other DEADLINE values. The rx resets alone and
  // the core and rx resets apart follow in the same run, since a run can release the power-up resets only once
  task automatic run_reset_core();
    logic [31:0] data;
    int last;
    open_run(skew_cycles * core_period, 1'b0);
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 5;
    for (int i = 0; i < 12; i++) begin
      int destination;
      destination = i % DESTINATIONS;
      wait_crossing(crossing_now + 1);
      ready_mode[destination] = READY_RANDOM;
      wait_crossing(crossing_now + 2);
      wait_core(2 * i + 1);
      fork
        begin
          core_reset_pulse(40);
        end
        begin
          wait_core(10);
          ready_mode[destination] = READY_HIGH;
          strobe_word = (3 * i) % 10;
        end
        begin
          // counter read whose address reaches the slave as the reset ends
          wait_core(38);
          read_register(counter_address(destination, 1), data);
        end
      join
      if (data > 32'd8) begin
        fail($sformatf("COPIES_KEPT of dst%0d reads %0d right after a core reset", destination, data));
      end
      read_register(lane_address(i % LANES, 'h44), data);
      if (data > 32'd18) begin
        fail($sformatf("lane %0d SEGMENTS reads %0d right after a core reset", i % LANES, data));
      end
      wait_crossing(crossing_now + 5);
    end
    strobe_word = 0;

    // lane 0 disabled and numbered 100 crossings ahead: the timer must align on lane 1
    set_control(8'hFE);
    lane_bx_offset[0] = 100;
    wait_crossing(crossing_now + 10);
    core_reset_pulse(40);
    wait_crossing(crossing_now + 6);
    read_register(16'h0008, data);
    if (!data[0] || bx_add(int'(data[27:16]), -bx_add(bx_start, crossing_now) + 3) > 4) begin
      fail($sformatf("STATUS %08h after aligning on lane 1, link at bunch %0d", data, bx_add(bx_start, crossing_now)));
    end
    lane_bx_offset[0] = 0;
    wait_crossing(crossing_now + 10);
    set_control(8'hFF);

    // deadlines at other phases with lane 5 missing for a while; an early deadline makes closes depend on timing
    mark_class(crossing_now - 1, crossing_now + 8, CHECK_CONDITIONAL);
    write_register(16'h0004, 32'd4);
    for (int n = crossing_now + 3; n < crossing_now + 9; n++) begin
      fault_plan[record_key(5, n)] = FAULT_SYNC;
    end
    wait_crossing(crossing_now + 6);
    write_register(16'h0004, 32'd26);
    wait_crossing(crossing_now + 6);
    write_register(16'h0004, 32'd50);
    wait_crossing(crossing_now + 6);
    write_register(16'h0004, 32'd24);
    wait_crossing(crossing_now + 4);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);

    reset_rx();
    reset_apart();
  endtask

  // placement of the two pins against the clocks
  localparam int EDGES_PLAIN = 0;
  localparam int EDGES_CLOSE = 1;

  // a core reset and then an rx reset of one lane, the rx pin falling offset_ns after the core pin rises. With
  // EDGES_PLAIN the rx pin falls with rx_clk in word 6 of a frame. With EDGES_CLOSE the core pin rises just
  // after a rising core_clk edge and the rx pin falls just before a rising rx_clk edge, so that the core side
  // leaves its reset as late and the rx side enters its own as early as the offset allows. The lane writes
  // nothing from shortly before the core release until it has trained again, so its counters since the core
  // reset count only the frames after that, and its lock losses only the two planned ones
  task automatic reset_apart_trial(int lane, real offset_ns, int placement);
    int cut;
    int silent;
    int assert_cycle;
    real period;
    real assert_ns;
    real release_ns;
    real phase;
    bit found;
    int good;
    int failed_frames;
    int segments;
    int unowned;
    int tag;
    logic [31:0] data;
    string edges;

    // a frame, and a word 4 to 6 in it, that gives the placement; the frame after next then starts before the
    // rx reset ends and the one after that well after it
    period = lane_edge_period_ns[lane];
    found = 1'b0;
    cut = 0;
    assert_cycle = 0;
    for (int n = lane_crossing[lane] + 3; n < lane_crossing[lane] + 30 && !found; n++) begin
      for (int word = 4; word <= 6 && !found; word++) begin
        int cycle;
        cycle = lane_offset_words[lane] + 10 * n + word;
        if (placement == EDGES_PLAIN) begin
          assert_ns = lane_edge_ns[lane] + real'(cycle - lane_cycle[lane]) * period;
          found = word == 6;
        end else begin
          assert_ns = lane_edge_ns[lane] + (real'(cycle - lane_cycle[lane]) + 0.5) * period - 0.05;
          phase = assert_ns - offset_ns - core_edge_ns;
          phase -= core_edge_period_ns * $floor(phase / core_edge_period_ns);
          found = phase >= 0.03 && phase <= 0.12;
        end
        if (found) begin
          cut = n;
          assert_cycle = cycle;
        end
      end
    end
    if (!found) begin
      fail($sformatf("reset_apart: no frame gives the placement for an offset of %0.1f ns", offset_ns));
      return;
    end
    release_ns = assert_ns - offset_ns;
    silent = cut + 10;
    if (placement == EDGES_PLAIN) begin
      edges = "on a falling rx_clk edge";
    end else begin
      edges = "just after a rising core_clk edge and before a rising rx_clk edge";
    end
    $display("reset_apart: lane %0d frame %0d, core release at %0.3f ns, rx reset %0.1f ns later in word %0d, %s", lane, cut,
             release_ns, offset_ns, assert_cycle - lane_offset_words[lane] - 10 * cut, edges);

    // a header-only frame cut by the rx reset, copies in the first frame after training
    plan_code[record_key(lane, cut)] = PLAN_IDLE;
    cut_plan[record_key(lane, cut)] = 1'b1;
    plan_code[record_key(lane, cut + 7)] = PLAN_DEST;
    plan_argument[record_key(lane, cut + 7)] = 16 * 4 + (lane + 2) % DESTINATIONS;
    rx_plan_length[lane] = 17;
    rx_plan_assert[lane] = assert_cycle;

    // two lock losses after the core reset has cleared the counters
    fault_plan[record_key(lane, silent)] = FAULT_SYNC;
    for (int n = silent + 3; n < silent + 8; n++) begin
      fault_plan[record_key(lane, n)] = FAULT_SYNC;
    end
    first_frame_exempt[core_release_count + 1] = 1'b1;

    fork
      core_reset_window(release_ns - 41.0 * core_edge_period_ns, release_ns);
      begin
        #(assert_ns - $realtime);
        rx_rst_n[lane] = 1'b0;
        rx_assert_ns[lane] = $realtime;
        #(17.0 * period);
        rx_rst_n[lane] = 1'b1;
      end
    join
    if (rx_assert_ns[lane] - release_ns < offset_ns - 0.002 || rx_assert_ns[lane] - release_ns > offset_ns + 0.002) begin
      fail($sformatf("reset_apart: rx reset of lane %0d %0.3f ns after the core release, planned %0.3f", lane,
                     rx_assert_ns[lane] - release_ns, offset_ns));
    end

    // counters once the lane is silent
    while (lane_crossing[lane] < silent + 4) begin
      @(negedge core_clk);
    end
    good = 0;
    failed_frames = 0;
    segments = 0;
    unowned = 0;
    tag = 0;
    for (int n = cut; n <= lane_crossing[lane]; n++) begin
      frame_record record;
      record = records[record_key(lane, n)];
      if (record.status == STATUS_ANY || record.status == STATUS_FAILED_OR_MISSING) begin
        fail($sformatf("reset_apart: lane %0d frame %0d has no predicted outcome", lane, n));
      end
      if (record.status == STATUS_OK || record.status == STATUS_FAILED) begin
        good += int'(record.status == STATUS_OK);
        failed_frames += int'(record.status == STATUS_FAILED);
        tag = bx_add(bx_start, record.dest_crossing);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (record.slot_kind[slot] == SLOT_SEGMENT) begin
            segments++;
            unowned += int'(!record.owned[slot]);
          end
        end
      end
    end
    check_range(lane_address(lane, 'h41), good, good, $sformatf("lane %0d FRAMES_GOOD after resets %0.1f ns apart", lane, offset_ns));
    check_range(lane_address(lane, 'h42), failed_frames, failed_frames,
                $sformatf("lane %0d FRAMES_FAILED after resets %0.1f ns apart", lane, offset_ns));
    check_range(lane_address(lane, 'h44), segments, segments, $sformatf("lane %0d SEGMENTS after resets %0.1f ns apart", lane, offset_ns));
    check_range(lane_address(lane, 'h45), unowned, unowned, $sformatf("lane %0d UNOWNED after resets %0.1f ns apart", lane, offset_ns));
    check_range(lane_address(lane, 'h43), count_lock_losses[lane], count_lock_losses[lane],
                $sformatf("lane %0d LOCK_LOSSES after resets %0.1f ns apart", lane, offset_ns));
    check_range(lane_address(lane, 'h46), fifo_drops_expected[lane], fifo_drops_expected[lane],
                $sformatf("lane %0d FIFO_DROPS after resets %0.1f ns apart", lane, offset_ns));
    read_register(lane_address(lane, 'h40), data);
    if (int'(data[13:2]) != tag) begin
      fail($sformatf("lane %0d STATUS tag %0d after resets %0.1f ns apart, last marker read %0d", lane, data[13:2], offset_ns, tag));
    end
    if (lane_crossing[lane] >= silent + 8) begin
      fail("reset_apart: the lane counters were read after the lane had locked again");
    end

    // trained again
    while (lane_crossing[lane] < silent + 13) begin
      @(negedge core_clk);
    end
  endtask

  // a core reset and an rx reset close together without overlap, at several offsets and two placements
  task automatic reset_apart();
    real offsets [5];
    int lane;
    int last;
    offsets = '{0.0, 0.4, 0.9, 1.3, 1.7};
    lane = 3;
    rx_pin_by_run[lane] = 1'b1;
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;

    // one lock loss leaves the lane's lock loss toggle at 1 for every trial, as each trial adds two
    fault_plan[record_key(lane, lane_crossing[lane] + 3)] = FAULT_SYNC;
    wait_crossing(crossing_now + 12);
    for (int placement = EDGES_PLAIN; placement <= EDGES_CLOSE; placement++) begin
      for (int i = 0; i < 5; i++) begin
        reset_apart_trial(lane, offsets[i], placement);
      end
    end
    wait_crossing(crossing_now + 2);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // cfg resets alone: AXI quiet in reset, tables cleared, core keeps running
  task automatic run_reset_cfg();
    logic [31:0] data;
    bit write_done;
    int last;
    open_run(skew_cycles * core_period, 1'b0);
    read_register(16'h0004, data);
    deadline_reset_value = int'(data);
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    for (int i = 0; i < 6; i++) begin
      wait_crossing(crossing_now + 2);
      write_register(16'h0000, 32'hFF);
      write_register(16'h0004, 32'h0000_0011);
      mark_class(crossing_now - 2, crossing_now + 4, CHECK_LOOSE);
      fork
        axi_write(lane_address(i, 2), 32'h0000_0005, 0, 4'hF, write_done);
        begin
          repeat (i) @(posedge cfg_clk_out);
          @(negedge cfg_clk_out);
          cfg_rst_n = 1'b0;
          clear_table_shadow();
        end
      join
      repeat (3) @(negedge cfg_clk_out);
      axi_quiet = 1'b1;
      repeat (13) @(negedge cfg_clk_out);
      cfg_rst_n = 1'b1;
      // an access waits from the first cycle after the release
      fork
        axi_read(16'h0004, data, write_done);
        begin
          repeat (8) @(negedge cfg_clk_out);
          axi_quiet = 1'b0;
        end
      join
      if (!write_done) begin
        fail("read issued as a cfg reset ends did not complete");
      end
      if (data != 32'(deadline_reset_value)) begin
        fail($sformatf("DEADLINE reads %08h after a cfg reset, reset value %08h", data, deadline_reset_value));
      end
      expect_register(lane_address(i, 2), 32'h0, "table entry after a cfg reset");
      expect_register(16'h0000, 32'hFF, "CONTROL after a cfg reset");
      mark_class(crossing_now - 6, crossing_now + 3, CHECK_LOOSE);
      wait_crossing(crossing_now + 4);
      if (i % 2 == 1) begin
        mark_class(crossing_now, crossing_now + 30, CHECK_LOOSE);
        load_tables();
        mark_class(crossing_now - 2, crossing_now + 3, CHECK_LOOSE);
        wait_crossing(crossing_now + 4);
      end
    end
    wait_crossing(crossing_now + 6);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // every reset together at the minimum length, from the start and from mid-traffic
  task automatic run_reset_all();
    int last;
    minimum_start = 1'b1;
    open_run(skew_cycles * core_period, 1'b0);
    for (int d = 0; d < DESTINATIONS; d++) begin
      sb_start_exact[d] = 1'b0;
      sb_start_crossing[d] = 0;
    end
    wait_crossing(crossing_now + 1);
    traffic_mode = TRAFFIC_LIGHT;
    light_segments_max = 4;
    for (int i = 0; i < 3; i++) begin
      wait_crossing(crossing_now + 6);
      wait_core(5 * i + 2);
      for (int lane = 0; lane < LANES; lane++) begin
        rx_plan_length[lane] = 16;
        rx_plan_assert[lane] = lane_cycle[lane] + 1;
      end
      fork
        core_reset_pulse(43);
        begin
          @(negedge cfg_clk_out);
          cfg_rst_n = 1'b0;
          clear_table_shadow();
          control_shadow = 8'hFF;
          repeat (21) @(negedge cfg_clk_out);
          cfg_rst_n = 1'b1;
        end
      join
      repeat (9) @(negedge cfg_clk_out);
      mark_class(crossing_now - 8, crossing_now + 30, CHECK_LOOSE);
      load_tables();
      mark_class(crossing_now - 2, crossing_now + 10, CHECK_LOOSE);
      wait_crossing(crossing_now + 10);
    end
    wait_crossing(crossing_now + 8);
    last = crossing_now;
    check_status(1'b1);
    drain(6);
    check_all_seen(last);
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  // cases written by the reference model's generator, all lanes in one phase
  task automatic run_model();
    logic [31:0] data;
    int words;
    for (int i = 0; i < 256; i++) begin
      model_tables[i] = 'x;
    end
    for (int i = 0; i < MODEL_CROSSINGS * LANES * 10; i++) begin
      model_frames[i] = 'x;
    end
    for (int i = 0; i < MODEL_EXPECTED_MAX; i++) begin
      model_expected[i] = {80{1'b1}};
    end
    $readmemh("tests/cases/model_tables.hex", model_tables);
    $readmemh("tests/cases/model_frames.hex", model_frames);
    $readmemh("tests/cases/model_expected.hex", model_expected);
    if ($isunknown(model_tables[255]) || $isunknown(model_frames[MODEL_CROSSINGS * LANES * 10 - 1])) begin
      fail("model: case files missing or short");
      return;
    end
    words = 0;
    for (int i = 0; i < MODEL_EXPECTED_MAX && model_expected[i][79:72] != 8'hFF; i++) begin
      if (model_expected[i][79:72] >= DESTINATIONS) begin
        fail($sformatf("model: expected word %0d names destination %0d", i, model_expected[i][79:72]));
        return;
      end
      begin
        int destination;
        destination = int'(model_expected[i][79:72]);
        model_words[destination][model_count[destination]] = {model_expected[i][64], model_expected[i][63:0]};
        model_count[destination]++;
      end
      words++;
    end
    if (words == 0) begin
      fail("model: no expected words");
      return;
    end

    model_mode = 1'b1;
    bx_start = bx_add(100, -MODEL_FIRST_CROSSING);
    set_skews(0.0, 1'b1);
    expect_alignment_start();
    start_run();
    read_register(lane_address(0, 'h47), data);
    table_depth = int'(data);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 32; entry++) begin
        logic [31:0] value;
        value = model_tables[lane * 32 + entry];
        if (entry < table_depth) begin
          table_shadow[lane][entry] = value & 32'h03FF_FFFF;
          if (value != 0) begin
            write_register(lane_address(lane, entry), value);
          end
        end
      end
    end
    if (crossing_now >= MODEL_FIRST_CROSSING - 2) begin
      fail($sformatf("model: tables loaded at crossing %0d, after the cases start", crossing_now));
    end
    wait_crossing(MODEL_FIRST_CROSSING + MODEL_CROSSINGS + 8);
    check_all_seen(MODEL_FIRST_CROSSING + MODEL_CROSSINGS - 3);
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (!model_started[d] || model_position[d] != model_count[d]) begin
        fail($sformatf("model: dst%0d left %0d expected words unmatched", d, model_count[d] - model_position[d]));
      end
    end
    check_destination_counters();
    check_lane_counters(1'b0);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int d = 0; d < DESTINATIONS; d++) begin
      $display("dst%0d: %0d frames checked, %0d predicted exactly, %0d copies", d, frames_checked[d], frames_exact[d], total_kept[d]);
    end
    $display("first frames after %0d core resets: %0d within the latency limit (latest after %0d cycles), %0d not judged",
             core_release_count, first_frames_checked, first_frame_latency_max, first_frames_skipped);
    for (int release_index = 2; release_index <= core_release_count; release_index++) begin
      if (!first_frame_checked.exists(release_index) && !first_frame_exempt.exists(release_index)) begin
        fail($sformatf("no first frame judged after core reset %0d of the run", release_index - 1));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int unsigned seed;
    real period;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cycle[lane] = -1;
      lane_crossing[lane] = -1;
      lane_word[lane] = 0;
      current_frame[lane] = null;
      rx_assert_cycle[lane] = -100000;
      rx_release_cycle[lane] = 1000000;
      rx_plan_assert[lane] = -1;
      rx_plan_length[lane] = 16;
      rx_assert_ns[lane] = 0.0;
      rx_pin_by_run[lane] = 1'b0;
      lane_edge_ns[lane] = 0.0;
      lane_edge_period_ns[lane] = 0.0;
      model_lock[lane] = LOCK_SEARCH;
      model_aligned[lane] = 1'b0;
      model_tag[lane] = 0;
      model_train[lane] = 0;
      model_train_last[lane] = 0;
      model_bunch_errors[lane] = 0;
      model_fuzzy[lane] = 1'b0;
      model_fuzzy_until[lane] = 0;
      lane_late[lane] = 1'b0;
      lane_bx_offset[lane] = 0;
      count_lock_losses[lane] = 0;
      rx_reset_count[lane] = 0;
      count_unowned[lane] = 0;
      count_segments_low[lane] = 0;
      count_segments_high[lane] = 0;
      lane_counts_exact[lane] = 1'b1;
      lane_skew[lane] = 0.0;
      lane_phase[lane] = 0.0;
      lane_offset_words[lane] = 0;
      stall_active[lane] = 1'b0;
      ahead_bounded[lane] = 1'b0;
      stall_room[lane] = 0;
      stall_used[lane] = 0;
      fifo_drops_expected[lane] = 0;
      fifo_drops_known[lane] = 1'b1;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      dst_ready[d] = 1'b1;
      ready_mode[d] = READY_HIGH;
      model_started[d] = 1'b0;
      model_count[d] = 0;
      model_position[d] = 0;
      sb_next[d] = -1;
      sb_start_exact[d] = 1'b0;
      sb_start_crossing[d] = 0;
      sb_loose_until[d] = -1;
      first_frame_release[d] = 0;
      total_kept[d] = 0;
      total_removed[d] = 0;
      total_trailer_dropped[d] = 0;
      total_model_dropped[d] = 0;
      total_uncertain_copies[d] = 0;
      total_displaced[d] = 0;
      total_displaced_high[d] = 0;
      total_stale_copies[d] = 0;
      total_frames[d] = 0;
      total_frames_dropped[d] = 0;
      total_dropped_runs[d] = 0;
      totals_exact[d] = 1'b1;
      dropped_exact[d] = 1'b1;
      frames_checked[d] = 0;
      frames_exact[d] = 0;
      dropped_by_balance[d] = 1'b0;
      offered_copies[d] = 0;
    end
    clear_table_shadow();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    void'($value$plusargs("fail_limit=%d", fail_limit));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    seed = 32'h2545_F491;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    for (int stream = 0; stream < 16; stream++) begin
      random_state[stream] = seed ^ (32'h9E37_79B9 * (stream + 1));
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end
    $display("run %s, core_clk period %0.6f ns", test_name, core_period);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "contention": run_contention();
      "crc_errors": run_crc_errors();
      "lock_loss": run_lock_loss();
      "backpressure": run_backpressure();
      "hot_spot": run_hot_spot();
      "axi_tables": run_axi_tables();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_all": run_reset_all();
      "model": run_model();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
