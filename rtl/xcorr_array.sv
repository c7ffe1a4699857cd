// LTF cross-correlator array
module xcorr_array #(
  parameter int LANES = styrax_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,

  // packet control
  input  logic xcorr_start,
  input  logic bandwidth,
  input  logic [15:0] search_start,
  input  logic [9:0] search_length,
  input  logic [15:0] stored_index_bw2,
  input  logic [15:0] stored_index_bw1,

  // history port 1
  output logic hist_port1_en_bw2,
  output logic hist_port1_en_bw1,
  output logic [8:0] hist_port1_addr,
  input  logic [31:0] hist_port1_data_c0_bw2,
  input  logic [31:0] hist_port1_data_c1_bw2,
  input  logic [31:0] hist_port1_data_c0_bw1,
  input  logic [31:0] hist_port1_data_c1_bw1,

  // history reads for averaging, taken while xcorr_start is low
  input  logic average_read_en,
  input  logic [8:0] average_read_addr,
  output logic [31:0] average_read_data_c0,
  output logic [31:0] average_read_data_c1,

  // result stream to the peak search, chain 0 then chain 1 of each position
  output logic result_valid,
  output logic result_chain,
  output logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_i,
  output logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_q,
  output logic signed [styrax_pkg::XCORR_OFFSET_WIDTH-1:0] result_offset,
  output logic result_confirm,
  output logic search_end,
  output logic confirm_end,

  // peak of the search, for the confirmation pass
  input  logic peak_valid,
  input  logic [8:0] peak_offset,

  // throughput counters of the last complete catch-up pass
  output logic [15:0] catchup_cycles,
  output logic [15:0] catchup_results
);

  localparam int TAPS = styrax_pkg::XCORR_TAPS;
  localparam int SAMPLE_WIDTH = styrax_pkg::XCORR_SAMPLE_WIDTH;
  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;
  localparam int OFFSET_WIDTH = styrax_pkg::XCORR_OFFSET_WIDTH;
  localparam int LENGTH_MAX = styrax_pkg::SEARCH_LENGTH_MAX;

  // broadcast tree: root, branches, leaves of four lanes
  localparam int LANES_PER_LEAF = 4;
  localparam int LEAVES = (LANES + LANES_PER_LEAF - 1) / LANES_PER_LEAF;
  localparam int LEAVES_PER_BRANCH = 4;
  localparam int BRANCHES = (LEAVES + LEAVES_PER_BRANCH - 1) / LEAVES_PER_BRANCH;

  // result collection: groups of eight lanes, then one final stage
  localparam int LANES_PER_GROUP = 8;
  localparam int GROUPS = (LANES + LANES_PER_GROUP - 1) / LANES_PER_GROUP;

  // Edges from a read issue to its chain 0 result at the collector output: capture 2, root 1, branch and
  // leaf 2, lane 2, collection 2.
  localparam int RESULT_LATENCY = 9;

  // passes at the catch-up offsets needed to cover every position
  localparam int CATCHUP_PASSES = (TAPS + LANES - 1) / LANES;

  // cycles of results ignored after the clock restarts, longer than the whole pipeline
  localparam int FLUSH_CYCLES = 16;

  // seam cycles between passes, so that one pass ends at the collector before the next one starts there
  localparam int SEAM_CYCLES = 3;

  // Skip a confirmation whose first sample lies further behind stored_index than this. A confirmation
  // that runs must leave that sample in the history through its own pass and the average after it.
  localparam logic [15:0] CONFIRM_REACH = 16'd496;

  typedef enum logic [1:0] {
    PASS_CATCHUP = 2'd0,
    PASS_LIVE = 2'd1,
    PASS_CONFIRM = 2'd2
  } pass_kind_t;

  typedef enum logic [4:0] {
    SEQ_IDLE,
    SEQ_SETUP_LATCH,
    SEQ_SETUP_DISTANCE,
    SEQ_SETUP_BACKLOG,
    SEQ_SETUP_CATCHUP,
    SEQ_LIVE_LEFT,
    SEQ_LIVE_COUNT,
    SEQ_LIVE_NEED,
    SEQ_SELECT,
    SEQ_RUN,
    SEQ_SEAM,
    SEQ_SEARCH_DRAIN,
    SEQ_SEARCH_END,
    SEQ_PEAK_WAIT,
    SEQ_CONFIRM_START,
    SEQ_CONFIRM_DISTANCE,
    SEQ_CONFIRM_DECIDE,
    SEQ_CONFIRM_DRAIN,
    SEQ_CONFIRM_END,
    SEQ_DONE
  } sequence_state_t;

  sequence_state_t state;

  // packet parameters
  logic decided_bandwidth;
  logic [15:0] first_position;
  logic [9:0] position_count;
  logic [15:0] start_stored;
  logic signed [16:0] backlog;
  logic [9:0] catchup_count;
  logic [5:0] catchup_pass;
  logic [9:0] live_next;
  logic [9:0] live_left;
  logic [9:0] live_count;
  logic [15:0] live_need;
  logic live_ready;
  logic [15:0] confirm_first;
  logic [15:0] confirm_distance;

  // current pass
  pass_kind_t pass_kind;
  logic [8:0] pass_length;
  logic signed [OFFSET_WIDTH-1:0] pass_offset;
  logic [8:0] pass_pair;
  logic [8:0] pass_address;
  logic issue_phase;
  logic [1:0] seam_count;
  logic [1:0] passes_open;
  logic pass_opened;
  logic pass_closed;

  logic [15:0] stored_index;
  logic [9:0] length_clamped;
  logic catchup_available;
  logic live_available;
  logic issue;
  logic issue_first;
  logic issue_last;

  // select the decided subband's write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_index <= '0;
    end else begin
      stored_index <= bandwidth ? stored_index_bw1 : stored_index_bw2;
    end
  end

  // clamp the number of positions to 1..384
  always_comb begin
    if (search_length == '0) begin
      length_clamped = 10'd1;
    end else if (search_length > 10'(LENGTH_MAX)) begin
      length_clamped = 10'(LENGTH_MAX);
    end else begin
      length_clamped = search_length;
    end
  end

  assign catchup_available = (catchup_pass < 6'(CATCHUP_PASSES)) && (10'(catchup_pass) < catchup_count);
  assign live_available = live_next < position_count;

  // issue one pair read every other cycle while a pass runs
  assign issue = xcorr_start && (state == SEQ_RUN) && !issue_phase;
  assign issue_first = issue && (pass_pair == '0);
  assign issue_last = issue && (pass_pair == pass_length - 1'b1);

  // pass sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      decided_bandwidth <= 1'b0;
      first_position <= '0;
      position_count <= '0;
      start_stored <= '0;
      backlog <= '0;
      catchup_count <= '0;
      catchup_pass <= '0;
      live_next <= '0;
      live_left <= '0;
      live_count <= '0;
      live_need <= '0;
      live_ready <= 1'b0;
      confirm_first <= '0;
      confirm_distance <= '0;
      pass_kind <= PASS_CATCHUP;
      pass_length <= '0;
      pass_offset <= '0;
      pass_pair <= '0;
      pass_address <= '0;
      issue_phase <= 1'b0;
      seam_count <= '0;
      search_end <= 1'b0;
      confirm_end <= 1'b0;
    end else if (!xcorr_start) begin
      state <= SEQ_IDLE;
      issue_phase <= 1'b0;
      search_end <= 1'b0;
      confirm_end <= 1'b0;
    end else begin
      search_end <= 1'b0;
      confirm_end <= 1'b0;
      live_ready <= ($signed(stored_index - live_need) >= 0);

      case (state)
        SEQ_IDLE: begin
          decided_bandwidth <= bandwidth;
          first_position <= search_start;
          position_count <= length_clamped;
          state <= SEQ_SETUP_LATCH;
        end

        // take the write pointer once the subband select has settled
        SEQ_SETUP_LATCH: begin
          start_stored <= stored_index;
          state <= SEQ_SETUP_DISTANCE;
        end

        // positions whose last sample is already stored
        SEQ_SETUP_DISTANCE: begin
          backlog <= 17'(signed'(start_stored - first_position)) - 17'sd127;
          state <= SEQ_SETUP_BACKLOG;
        end

        SEQ_SETUP_BACKLOG: begin
          if (backlog <= 0) begin
            catchup_count <= '0;
          end else if (backlog >= $signed({7'b0, position_count})) begin
            catchup_count <= position_count;
          end else begin
            catchup_count <= backlog[9:0];
          end
          state <= SEQ_SETUP_CATCHUP;
        end

        SEQ_SETUP_CATCHUP: begin
          catchup_pass <= '0;
          live_next <= catchup_count;
          state <= SEQ_LIVE_LEFT;
        end

        // size the next live pass and the sample it waits for
        SEQ_LIVE_LEFT: begin
          live_left <= position_count - live_next;
          state <= SEQ_LIVE_COUNT;
        end

        SEQ_LIVE_COUNT: begin
          live_count <= (live_left > 10'(LANES)) ? 10'(LANES) : live_left;
          state <= SEQ_LIVE_NEED;
        end

        SEQ_LIVE_NEED: begin
          live_need <= first_position + 16'(live_next) + 16'(live_count) + 16'd127;
          live_ready <= 1'b0;
          state <= SEQ_SELECT;
        end

        // live passes go first, catch-up passes fill the time between them
        SEQ_SELECT: begin
          if (live_available && live_ready) begin
            pass_kind <= PASS_LIVE;
            pass_offset <= OFFSET_WIDTH'(live_next);
            pass_length <= 9'(live_count + 10'd127);
            pass_address <= first_position[8:0] + live_next[8:0];
            live_next <= live_next + live_count;
            pass_pair <= '0;
            state <= SEQ_RUN;
          end else if (catchup_available) begin
            pass_kind <= PASS_CATCHUP;
            pass_offset <= OFFSET_WIDTH'(catchup_pass);
            pass_length <= 9'(catchup_count - 10'(catchup_pass) + 10'd127);
            pass_address <= first_position[8:0] + 9'(catchup_pass);
            catchup_pass <= catchup_pass + 1'b1;
            pass_pair <= '0;
            state <= SEQ_RUN;
          end else if (!live_available) begin
            state <= SEQ_SEARCH_DRAIN;
          end
        end

        SEQ_RUN: begin
          issue_phase <= !issue_phase;
          if (issue) begin
            pass_pair <= pass_pair + 1'b1;
            pass_address <= pass_address + 1'b1;
          end
          if (issue_last) begin
            seam_count <= 2'(SEAM_CYCLES - 1);
            state <= SEQ_SEAM;
          end
        end

        SEQ_SEAM: begin
          issue_phase <= 1'b0;
          seam_count <= seam_count - 1'b1;
          if (seam_count == '0) begin
            if (pass_kind == PASS_CONFIRM) begin
              state <= SEQ_CONFIRM_DRAIN;
            end else if (pass_kind == PASS_LIVE) begin
              state <= SEQ_LIVE_LEFT;
            end else begin
              state <= SEQ_SELECT;
            end
          end
        end

        // wait for the last search result to leave the collector
        SEQ_SEARCH_DRAIN: begin
          if (passes_open == '0) begin
            state <= SEQ_SEARCH_END;
          end
        end

        SEQ_SEARCH_END: begin
          search_end <= 1'b1;
          state <= decided_bandwidth ? SEQ_DONE : SEQ_PEAK_WAIT;
        end

        // confirmation at the peak less one LTS
        SEQ_PEAK_WAIT: begin
          if (peak_valid) begin
            pass_offset <= OFFSET_WIDTH'(peak_offset) - OFFSET_WIDTH'(TAPS);
            state <= SEQ_CONFIRM_START;
          end
        end

        SEQ_CONFIRM_START: begin
          confirm_first <= first_position + 16'(pass_offset);
          state <= SEQ_CONFIRM_DISTANCE;
        end

        SEQ_CONFIRM_DISTANCE: begin
          confirm_distance <= stored_index - confirm_first;
          state <= SEQ_CONFIRM_DECIDE;
        end

        SEQ_CONFIRM_DECIDE: begin
          if (confirm_distance <= CONFIRM_REACH) begin
            pass_kind <= PASS_CONFIRM;
            pass_length <= 9'(TAPS);
            pass_address <= confirm_first[8:0];
            pass_pair <= '0;
            state <= SEQ_RUN;
          end else begin
            state <= SEQ_CONFIRM_END;
          end
        end

        SEQ_CONFIRM_DRAIN: begin
          if (passes_open == '0) begin
            state <= SEQ_CONFIRM_END;
          end
        end

        SEQ_CONFIRM_END: begin
          confirm_end <= 1'b1;
          state <= SEQ_DONE;
        end

        default: begin
          state <= SEQ_DONE;
        end
      endcase
    end
  end

  // history port 1, shared with averaging reads while the search is idle
  logic average_issue;
  logic issue_average;
  logic read_pending;
  logic read_average;
  logic capture_valid;

  assign average_issue = average_read_en && !xcorr_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_port1_en_bw2 <= 1'b0;
      hist_port1_en_bw1 <= 1'b0;
      hist_port1_addr <= '0;
      issue_average <= 1'b0;
      read_pending <= 1'b0;
      read_average <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      hist_port1_en_bw2 <= (issue || average_issue) && !decided_bandwidth;
      hist_port1_en_bw1 <= (issue || average_issue) && decided_bandwidth;
      issue_average <= average_issue;
      if (issue) begin
        hist_port1_addr <= pass_address;
      end else if (average_issue) begin
        hist_port1_addr <= average_read_addr;
      end
      read_pending <= hist_port1_en_bw2 || hist_port1_en_bw1;
      read_average <= issue_average;
      capture_valid <= read_pending && !read_average;
    end
  end

  // Capture read data beside each macro. The averaging path needs every bit, the correlator only the
  // top ten of each component.
  logic [31:0] capture_c0_bw2;
  logic [31:0] capture_c1_bw2;
  logic [31:0] capture_c0_bw1;
  logic [31:0] capture_c1_bw1;
  logic [31:0] capture_c0;
  logic [31:0] capture_c1;

  always_ff @(posedge clk) begin
    if (read_pending && !decided_bandwidth) begin
      capture_c0_bw2 <= hist_port1_data_c0_bw2;
      capture_c1_bw2 <= hist_port1_data_c1_bw2;
    end
    if (read_pending && decided_bandwidth) begin
      capture_c0_bw1 <= hist_port1_data_c0_bw1;
      capture_c1_bw1 <= hist_port1_data_c1_bw1;
    end
  end

  assign capture_c0 = decided_bandwidth ? capture_c0_bw1 : capture_c0_bw2;
  assign capture_c1 = decided_bandwidth ? capture_c1_bw1 : capture_c1_bw2;

  assign average_read_data_c0 = capture_c0;
  assign average_read_data_c1 = capture_c1;

  // delay the pass start alongside its first read
  logic issued_first;
  logic read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_first <= 1'b0;
      read_first <= 1'b0;
    end else begin
      issued_first <= issue_first;
      read_first <= issued_first;
    end
  end

  // broadcast word
  typedef struct packed {
    logic valid;
    logic [SAMPLE_WIDTH-1:0] sample_i;
    logic [SAMPLE_WIDTH-1:0] sample_q;
    logic shift;
    logic start;
    logic live;
  } broadcast_t;

  broadcast_t root;
  broadcast_t branch [BRANCHES];
  broadcast_t leaf [LEAVES];
  logic chain1_pending;

  // Serialize chain 0 and chain 1 into the root. The ring controls ride one word ahead of the pair they
  // shift in, so that every ring entry and the leaf load on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= '0;
      chain1_pending <= 1'b0;
    end else begin
      chain1_pending <= capture_valid;
      root.shift <= read_pending && !read_average;
      root.start <= read_first;
      root.live <= (pass_kind == PASS_LIVE);
      if (capture_valid) begin
        root.valid <= 1'b1;
        root.sample_i <= capture_c0[31:22];
        root.sample_q <= capture_c0[15:6];
      end else if (chain1_pending) begin
        root.valid <= 1'b1;
        root.sample_i <= capture_c1[31:22];
        root.sample_q <= capture_c1[15:6];
      end else begin
        root.valid <= 1'b0;
      end
    end
  end

  // fan out through branches to the leaves
  for (genvar index = 0; index < BRANCHES; index++) begin : g_branch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch[index] <= '0;
      end else begin
        branch[index] <= root;
      end
    end
  end

  for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf[index] <= '0;
      end else begin
        leaf[index] <= branch[index / LEAVES_PER_BRANCH];
      end
    end
  end

  // coefficient ring
  logic [LEAVES-1:0] leaf_shift;
  logic [LEAVES-1:0] leaf_start;
  logic [LEAVES-1:0] leaf_live;
  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] tap_i [LANES];
  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] tap_q [LANES];
  logic [LANES-1:0] tap_first;
  logic [LANES-1:0] tap_last;

  for (genvar index = 0; index < LEAVES; index++) begin : g_ring_control
    assign leaf_shift[index] = leaf[index].shift;
    assign leaf_start[index] = leaf[index].start;
    assign leaf_live[index] = leaf[index].live;
  end

  xcorr_reference #(
    .LANES(LANES),
    .LANES_PER_LEAF(LANES_PER_LEAF)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .bandwidth(decided_bandwidth),
    .leaf_shift(leaf_shift),
    .leaf_start(leaf_start),
    .leaf_live(leaf_live),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .tap_first(tap_first),
    .tap_last(tap_last)
  );

  // lanes
  logic [LANES-1:0] lane_valid;
  logic signed [ACC_WIDTH-1:0] lane_i [LANES];
  logic signed [ACC_WIDTH-1:0] lane_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xcorr_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .sample_valid(leaf[lane / LANES_PER_LEAF].valid),
      .sample_i(leaf[lane / LANES_PER_LEAF].sample_i),
      .sample_q(leaf[lane / LANES_PER_LEAF].sample_q),
      .coef_i(tap_i[lane]),
      .coef_q(tap_q[lane]),
      .coef_first(tap_first[lane]),
      .coef_last(tap_last[lane]),
      .result_valid(lane_valid[lane]),
      .result_i(lane_i[lane]),
      .result_q(lane_q[lane])
    );
  end

  // Collect results. At most one lane completes a window in any pair, so the lanes are merged by OR.
  logic [GROUPS-1:0] group_valid;
  logic [ACC_WIDTH-1:0] group_i [GROUPS];
  logic [ACC_WIDTH-1:0] group_q [GROUPS];
  logic collect_valid;
  logic [ACC_WIDTH-1:0] collect_i;
  logic [ACC_WIDTH-1:0] collect_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * LANES_PER_GROUP;
    localparam int LAST = (FIRST + LANES_PER_GROUP < LANES) ? FIRST + LANES_PER_GROUP : LANES;

    logic any_valid;
    logic [ACC_WIDTH-1:0] merged_i;
    logic [ACC_WIDTH-1:0] merged_q;

    always_comb begin
      any_valid = 1'b0;
      merged_i = '0;
      merged_q = '0;
      for (int lane = FIRST; lane < LAST; lane++) begin
        any_valid = any_valid | lane_valid[lane];
        merged_i = merged_i | (lane_i[lane] & {ACC_WIDTH{lane_valid[lane]}});
        merged_q = merged_q | (lane_q[lane] & {ACC_WIDTH{lane_valid[lane]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[group] <= 1'b0;
      end else begin
        group_valid[group] <= any_valid;
      end
    end

    always_ff @(posedge clk) begin
      group_i[group] <= merged_i;
      group_q[group] <= merged_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= |group_valid;
    end
  end

  logic [ACC_WIDTH-1:0] final_i;
  logic [ACC_WIDTH-1:0] final_q;

  always_comb begin
    final_i = '0;
    final_q = '0;
    for (int group = 0; group < GROUPS; group++) begin
      final_i = final_i | (group_i[group] & {ACC_WIDTH{group_valid[group]}});
      final_q = final_q | (group_q[group] & {ACC_WIDTH{group_valid[group]}});
    end
  end

  always_ff @(posedge clk) begin
    collect_i <= final_i;
    collect_q <= final_q;
  end

  // Delay the issue flags to the collector output. Stage k holds a flag in the k-th cycle after its
  // issue edge, so stage RESULT_LATENCY + 1 lines up with the chain 0 result, the stage before feeds
  // the position counter, and the stage after ends the pass with the chain 1 result.
  localparam int CHAIN0_STAGE = RESULT_LATENCY + 1;
  localparam int DELAY_STAGES = RESULT_LATENCY + 2;

  logic [DELAY_STAGES:1] delay_pair;
  logic [DELAY_STAGES:1] delay_first;
  logic [DELAY_STAGES:1] delay_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pair <= '0;
      delay_first <= '0;
      delay_last <= '0;
    end else begin
      delay_pair <= {delay_pair[DELAY_STAGES-1:1], issue};
      delay_first <= {delay_first[DELAY_STAGES-1:1], issue_first};
      delay_last <= {delay_last[DELAY_STAGES-1:1], issue_last};
    end
  end

  // ignore what an aborted packet left in the pipeline
  logic [4:0] flush_count;
  logic flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (xcorr_start && (state == SEQ_IDLE)) begin
      flush_count <= 5'(FLUSH_CYCLES);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign flushing = !xcorr_start || (flush_count != '0);

  // position of the pair whose results leave the collector
  pass_kind_t collect_kind;
  logic signed [OFFSET_WIDTH-1:0] collect_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_kind <= PASS_CATCHUP;
      collect_position <= '0;
    end else if (delay_first[CHAIN0_STAGE - 1]) begin
      collect_kind <= pass_kind;
      collect_position <= pass_offset - OFFSET_WIDTH'(TAPS - 1);
    end else if (delay_pair[CHAIN0_STAGE - 1]) begin
      collect_position <= collect_position + 1'b1;
    end
  end

  // result stream out
  assign result_valid = collect_valid && !flushing;
  assign result_chain = !delay_pair[CHAIN0_STAGE];
  assign result_i = collect_i;
  assign result_q = collect_q;
  assign result_offset = collect_position;
  assign result_confirm = (collect_kind == PASS_CONFIRM);

  // count passes between their first issue and their end at the collector
  assign pass_opened = issue_first;
  assign pass_closed = delay_last[DELAY_STAGES] && !flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_open <= '0;
    end else if (!xcorr_start) begin
      passes_open <= '0;
    end else begin
      passes_open <= passes_open + 2'(pass_opened) - 2'(pass_closed);
    end
  end

  // catch-up throughput counters
  logic catchup_result;
  logic catchup_restart;
  logic catchup_counted;
  logic catchup_closed;
  logic catchup_seen;
  logic [15:0] since_first;
  logic [15:0] last_span;
  logic [15:0] result_count;

  assign catchup_result = result_valid && (collect_kind == PASS_CATCHUP);
  assign catchup_restart = !xcorr_start || (delay_first[CHAIN0_STAGE - 1] && !flushing);
  assign catchup_counted = catchup_result && !catchup_restart && catchup_seen;

  // Publish a pass at the edge that closes it, with a result at that edge counted in. One edge later would be
  // lost when the region's clock stops with the state leaving the search, and the pass would then be published
  // only at the next packet's search.
  assign catchup_closed = pass_closed && (collect_kind == PASS_CATCHUP) && catchup_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catchup_seen <= 1'b0;
      since_first <= '0;
      last_span <= '0;
      result_count <= '0;
      catchup_cycles <= '0;
      catchup_results <= '0;
    end else begin
      // count cycles from the first result, saturating
      if (since_first != '1) begin
        since_first <= since_first + 1'b1;
      end

      if (catchup_restart) begin
        catchup_seen <= 1'b0;
      end else if (catchup_result) begin
        catchup_seen <= 1'b1;
        if (!catchup_seen) begin
          since_first <= 16'd1;
          last_span <= '0;
          result_count <= 16'd1;
        end else begin
          last_span <= since_first;
          result_count <= result_count + 1'b1;
        end
      end

      // publish a completed catch-up pass
      if (catchup_closed) begin
        catchup_cycles <= catchup_counted ? since_first : last_span;
        catchup_results <= catchup_counted ? result_count + 1'b1 : result_count;
      end
    end
  end

endmodule
