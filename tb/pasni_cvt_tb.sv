`timescale 1ns/1ps

module pasni_cvt_tb;

  localparam int          MAX_WORDS       = 32768;
  localparam int          MAX_EVENTS      = 4096;
  localparam int          MAX_PACKETS     = 2048;
  localparam int          ERROR_LIMIT     = 40;
  localparam real         RING_HALF_NS    = 25.0;
  localparam logic [31:0] ID_VALUE        = 32'h43565401;
  localparam int          RESPONSE_CYCLES = 400;
  localparam int          TURN_SLACK      = 3;
  localparam int          TURN_LONG       = 500;
  localparam int          ANGLES_PER_TILE = 6;
  localparam int          CLUSTERS_MAX    = 48;
  localparam int          SPEC_LATENCY    = 83;
  localparam int          REQUIRED_LATENCY = 90;
  localparam int          LATE_CLUSTERS   = 250;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  real  core_period_ns;

  // design ports
  logic [2:0]  link_valid;
  logic [31:0] link_data [3];
  logic [2:0]  link_ready;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        cluster_ready;
  logic        decision_valid;
  logic        decision_veto;
  logic [31:0] decision_track;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] scan_out;

  pasni_cvt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hit0_valid     (link_valid[0]),
    .hit0_data      (link_data[0]),
    .hit0_ready     (hit0_ready),
    .hit1_valid     (link_valid[1]),
    .hit1_data      (link_data[1]),
    .hit1_ready     (hit1_ready),
    .cluster_valid  (link_valid[2]),
    .cluster_data   (link_data[2]),
    .cluster_ready  (cluster_ready),
    .decision_valid (decision_valid),
    .decision_veto  (decision_veto),
    .decision_track (decision_track),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  assign link_ready = {cluster_ready, hit1_ready, hit0_ready};

  // run options
  string test_name;
  string case_name;
  int    seed;
  bit    random_gaps;
  bit    junk_data;
  bit    ring_gaps;
  bit    check_workload;
  bit    judge_latency;
  bit    reset_run;

  // case data
  logic [63:0] hit0_words    [MAX_WORDS];
  logic [63:0] hit1_words    [MAX_WORDS];
  logic [63:0] cluster_words [MAX_WORDS];
  logic [55:0] setup_packets [MAX_PACKETS];
  logic [87:0] ring_script   [MAX_PACKETS];
  logic [55:0] ring_expect   [MAX_PACKETS];
  logic [47:0] expect_words  [MAX_EVENTS];
  int          link_count [3];
  int          setup_count;
  int          ring_count;
  int          ring_expect_count;
  int          expect_count;
  int          expect_earlier;

  // bookkeeping
  int          error_count;
  int          progress;
  logic [31:0] random_state;
  longint      core_cycle;
  longint      traffic_base;
  bit          traffic_enable;
  bit          traffic_started;
  bit          setup_done;
  bit          run_finished;
  bit          initial_reset_done;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [63:0] link_word(input int link, input int index);
    case (link)
      0:       return hit0_words[index];
      1:       return hit1_words[index];
      default: return cluster_words[index];
    endcase
  endfunction

  // event numbers compare modulo 4096
  function automatic bit number_after(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return difference != 0 && difference <= 12'd2048;
  endfunction

  // clocks
  initial begin
    string period_text;
    core_period_ns = 7.5;
    if ($value$plusargs("period_ns=%s", period_text))
      core_period_ns = period_text.atoreal();
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring clock is placed off the core grid so that no edges coincide
  initial begin
    ring_clk = 1'b0;
    #17.3;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_NS);
    end
  end

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string names [7];
    folder = {"tests/cases/", case_name, "/"};
    names = '{"hit0.mem", "hit1.mem", "cluster.mem", "setup.mem", "ring.mem", "ring_expect.mem", "expect.mem"};
    foreach (names[index]) begin
      if (!file_exists({folder, names[index]})) begin
        $display("ERROR: case file %s%s is missing", folder, names[index]);
        $display("BENCH FAIL");
        $finish;
      end
    end

    $readmemh({folder, "hit0.mem"}, hit0_words);
    $readmemh({folder, "hit1.mem"}, hit1_words);
    $readmemh({folder, "cluster.mem"}, cluster_words);
    $readmemh({folder, "setup.mem"}, setup_packets);
    $readmemh({folder, "ring.mem"}, ring_script);
    $readmemh({folder, "ring_expect.mem"}, ring_expect);
    $readmemh({folder, "expect.mem"}, expect_words);

    // every file ends with an all-ones sentinel
    for (int link = 0; link < 3; link++) begin
      link_count[link] = -1;
      for (int index = 0; index < MAX_WORDS && link_count[link] < 0; index++)
        if (link_word(link, index) === {64{1'b1}})
          link_count[link] = index;
    end
    setup_count = -1;
    ring_count = -1;
    ring_expect_count = -1;
    for (int index = 0; index < MAX_PACKETS; index++) begin
      if (setup_count < 0 && setup_packets[index] === {56{1'b1}})
        setup_count = index;
      if (ring_count < 0 && ring_script[index] === {88{1'b1}})
        ring_count = index;
      if (ring_expect_count < 0 && ring_expect[index] === {56{1'b1}})
        ring_expect_count = index;
    end
    expect_count = -1;
    for (int index = 0; index < MAX_EVENTS && expect_count < 0; index++)
      if (expect_words[index] === {48{1'b1}})
        expect_count = index;

    if (link_count[0] < 0 || link_count[1] < 0 || link_count[2] < 0 || setup_count < 0 ||
        ring_count < 0 || ring_expect_count < 0 || expect_count < 0) begin
      $display("ERROR: a file of case %s has no sentinel line", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (ring_count != ring_expect_count)
      fail($sformatf("ring.mem has %0d requests but ring_expect.mem %0d responses", ring_count, ring_expect_count));
    $display("case %s: %0d/%0d/%0d link words, %0d setup packets, %0d ring requests, %0d decisions",
             case_name, link_count[0], link_count[1], link_count[2], setup_count, ring_count, expect_count);
  endtask

  // link senders, decision checker and port checks, all on core_clk
  int          link_index [3];
  bit          link_offer [3];
  longint      link_hold_until [3];
  longint      eoe_cycle [3][256];
  int          eoe_transfers [3];
  longint      eoe_last_cycle [3];
  longint      eoe_first_cycle [3];
  int          core_release_edges;
  bit          reserved_pending;
  bit          reserved_offer;
  int          reserved_accepted;
  int          core_edges;
  int          ring_edges;
  int          releases_with_offer;
  bit          ready_low_seen [3];
  bit          offered_before [2];
  int          turn_cycles;
  int          turn_taken [2];
  int          turn_gap_max;
  int          turn_stretches;
  bit          turn_failed;

  int          expect_position;
  bit          expect_optional [MAX_EVENTS];
  bit          boundary_pending;
  int          optional_from;
  bit          capture_armed;
  bit          capture_done [3];
  logic [11:0] capture_number [3];
  int          decisions_seen;
  int          decisions_since_reset;
  int          decisions_undefined;
  int          vetoes_seen;
  longint      first_decision_cycle;
  longint      last_decision_cycle;
  int          latency_max;
  int          latency_min;
  int          latency_first;
  int          latency_later_max;
  int          latency_later_min;
  int          latency_count;

  // events of the phase by their place on each link, for the latency bounds and the ready check
  int          event_count [3];
  int          event_words [3][MAX_EVENTS];
  longint      event_first [3][MAX_EVENTS];
  longint      event_end [3][MAX_EVENTS];
  logic [11:0] event_number [3][MAX_EVENTS];
  bit          event_double [2][MAX_EVENTS];
  int          event_place [256];
  int          events_complete;
  longint      spaced_first;
  longint      spaced_busy;
  int          specification_from;
  string       specification_reason;
  int          requirement_from;
  string       requirement_reason;
  int          ready_from;
  string       ready_reason;
  longint      backpressure_cycle;
  int          backpressure_link;
  int          backpressure_place;
  int          judged_specification;
  int          judged_requirement;
  int          judged_none;
  int          over_specification;
  int          over_requirement;

  task automatic judging_start();
    event_count = '{0, 0, 0};
    for (int link = 0; link < 3; link++)
      event_words[link][0] = 0;
    event_double[0][0] = 1'b0;
    event_double[1][0] = 1'b0;
    events_complete = 0;
    spaced_first = -1;
    spaced_busy = 0;
    specification_from = -1;
    requirement_from = -1;
    ready_from = -1;
    backpressure_cycle = -1;
    judged_specification = 0;
    judged_requirement = 0;
    judged_none = 0;
    over_specification = 0;
    over_requirement = 0;
    for (int number = 0; number < 256; number++)
      event_place[number] = -1;
  endtask

  function automatic longint hit_end(input int place);
    return event_end[0][place] > event_end[1][place] ? event_end[0][place] : event_end[1][place];
  endfunction

  task automatic break_ready(input int place, input string reason);
    if (ready_from < 0) begin
      ready_from = place;
      ready_reason = reason;
    end
  endtask

  task automatic break_specification(input int place, input string reason);
    if (specification_from < 0) begin
      specification_from = place;
      specification_reason = reason;
    end
  endtask

  task automatic break_requirement(input int place, input string reason);
    if (requirement_from < 0) begin
      requirement_from = place;
      requirement_reason = reason;
    end
    break_specification(place, reason);
  endtask

  // conditions of an event whose three end-of-event words have been transferred
  task automatic judge_event(input int place);
    int     hits;
    int     clusters;
    longint first_hit;
    longint first_cluster;
    hits = event_words[0][place] + event_words[1][place];
    clusters = event_words[2][place];
    if (event_number[0][place] != event_number[1][place] || event_number[0][place] != event_number[2][place])
      break_requirement(place, "event numbers differ");
    if (event_double[0][place] || event_double[1][place])
      break_requirement(place, "two hits in one cycle");
    if (clusters > CLUSTERS_MAX)
      break_requirement(place, $sformatf("more than %0d clusters", CLUSTERS_MAX));
    if (event_end[2][place] > hit_end(place))
      break_specification(place, "cluster end of event after the hit ends");
    if (event_end[2][place] > hit_end(place) + LATE_CLUSTERS)
      break_ready(place, $sformatf("cluster end of event more than %0d cycles after the hit ends", LATE_CLUSTERS));
    if (requirement_from >= 0)
      break_ready(place, requirement_reason);

    // first hit to first hit at least (hits + N_A) cycles, empty events counted
    if (hits > 0) begin
      first_hit = -1;
      for (int link = 0; link < 2; link++)
        if (event_words[link][place] > 0 && (first_hit < 0 || event_first[link][place] < first_hit))
          first_hit = event_first[link][place];
      if (spaced_first >= 0 && first_hit - spaced_first < spaced_busy) begin
        break_specification(place, "events closer than hits + 6 cycles");
        break_ready(place, "events closer than hits + 6 cycles");
      end
      spaced_first = first_hit;
      spaced_busy = 0;
    end
    spaced_busy += hits + ANGLES_PER_TILE;

    // the cluster buffer of the event two before must be free
    if (place >= 2) begin
      first_cluster = clusters > 0 ? event_first[2][place] : event_end[2][place];
      if (first_cluster - hit_end(place - 2) < 27 + event_words[2][place - 2]) begin
        break_specification(place, "clusters within 27 + C cycles of the event two before");
        break_ready(place, "clusters within 27 + C cycles of the event two before");
      end
    end
  endtask

  task automatic judge_latency_of(input logic [7:0] number, input int latency);
    int place;
    int bound;
    place = event_place[number];
    event_place[number] = -1;
    bound = 0;
    if (place < 0 || backpressure_cycle >= 0 || (requirement_from >= 0 && place >= requirement_from))
      judged_none++;
    else if (specification_from >= 0 && place >= specification_from)
      bound = REQUIRED_LATENCY;
    else
      bound = SPEC_LATENCY;
    if (bound == REQUIRED_LATENCY)
      judged_requirement++;
    else if (bound == SPEC_LATENCY)
      judged_specification++;
    if (bound == 0 || latency <= bound)
      return;

    // the first event over each bound is reported, the others are counted
    if (bound == SPEC_LATENCY)
      over_specification++;
    else
      over_requirement++;
    if (bound == SPEC_LATENCY && over_specification == 1)
      fail($sformatf("case %s: event %03h latency %0d cycles exceeds the specification's %0d", case_name,
                     event_number[0][place], latency, bound));
    else if (bound == REQUIRED_LATENCY && over_requirement == 1)
      fail($sformatf("case %s: event %03h latency %0d cycles exceeds %0d", case_name, event_number[0][place],
                     latency, bound));
    else
      error_count++;
  endtask

  task automatic judging_summary();
    $display("case %s: latency judged against %0d for %0d events (%0d over), against %0d for %0d (%0d over), %s %0d",
             case_name, SPEC_LATENCY, judged_specification, over_specification, REQUIRED_LATENCY, judged_requirement,
             over_requirement, "not judged for", judged_none);
    if (specification_from >= 0)
      $display("note: the specification's conditions fail from event %03h (%s)",
               event_number[0][specification_from], specification_reason);
    if (requirement_from >= 0)
      $display("note: the requirement's conditions fail from event %03h (%s)", event_number[0][requirement_from],
               requirement_reason);
    if (ready_from >= 0)
      $display("note: ready is not judged from event %03h (%s)", event_number[0][ready_from], ready_reason);
    $display("ready judged for %0d of %0d events", ready_from < 0 ? events_complete : ready_from, events_complete);

    // a wait counts against the events that had words on the links by then
    if (backpressure_cycle >= 0) begin
      if (ready_from < 0 || backpressure_place < ready_from)
        fail($sformatf("case %s, cycle %0d: a word of link %0d waited on a low ready in event %0d of the case, %s",
                       case_name, backpressure_cycle - traffic_base, backpressure_link, backpressure_place + 1,
                       "where the conditions for ready hold"));
      else
        $display("note: a word of link %0d waited on a low ready in cycle %0d, later events are not judged",
                 backpressure_link, backpressure_cycle - traffic_base);
    end
    if (judged_specification == 0)
      fail($sformatf("case %s: no event met the specification's conditions for the latency bound", case_name));
  endtask

  function automatic bit hit_offered(input int link);
    logic [63:0] word;
    word = link_word(link, link_index[link]);
    return link_offer[link] && word[31:30] == 2'd0;
  endfunction

  function automatic bit entry_optional(input int index);
    return expect_optional[index] || (boundary_pending && index >= optional_from);
  endfunction

  task automatic resolve_boundary();
    logic [11:0] boundary;
    boundary = capture_number[0];
    for (int link = 1; link < 3; link++)
      if (number_after(capture_number[link], boundary))
        boundary = capture_number[link];
    for (int index = optional_from; index < expect_count; index++)
      expect_optional[index] = !number_after(expect_words[index][47:36], boundary);
    boundary_pending = 1'b0;
    capture_armed = 1'b0;
    $display("note %t: decisions are checked again from the event after %03h", $realtime, boundary);
  endtask

  task automatic record_latency(input logic [7:0] number);
    longint latest;
    int     latency;
    latest = -1;
    for (int link = 0; link < 3; link++) begin
      if (eoe_cycle[link][number] < 0)
        return;
      if (eoe_cycle[link][number] > latest)
        latest = eoe_cycle[link][number];
    end
    for (int link = 0; link < 3; link++)
      eoe_cycle[link][number] = -1;
    latency = int'(core_cycle - latest);
    latency_count++;
    if (latency_count == 1) begin
      latency_first = latency;
      latency_min = latency;
      latency_max = latency;
    end else begin
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency_count == 2 || latency > latency_later_max)
        latency_later_max = latency;
      if (latency_count == 2 || latency < latency_later_min)
        latency_later_min = latency;
    end
    if (check_workload && latency > 90)
      fail($sformatf("event %02h latency %0d cycles exceeds 90", number, latency));
    if (judge_latency)
      judge_latency_of(number, latency);
  endtask

  task automatic check_decision();
    logic [7:0] number;
    int         index;
    number = decision_track[31:24];
    decisions_seen++;
    decisions_since_reset++;
    if (decision_veto)
      vetoes_seen++;
    if (decisions_seen == 1)
      first_decision_cycle = core_cycle;
    last_decision_cycle = core_cycle;
    record_latency(number);

    // optional events may be absent, so skip them until the number matches
    index = expect_position;
    while (index < expect_count && entry_optional(index) && expect_words[index][43:36] != number)
      index++;
    if (index < expect_count && expect_words[index][43:36] == number) begin
      if (!entry_optional(index) &&
          (decision_veto !== expect_words[index][32] || decision_track !== expect_words[index][31:0]))
        fail($sformatf("cycle %0d: decision of event %03h is veto %0d track %08h, expected veto %0d track %08h",
                       core_cycle - traffic_base, expect_words[index][47:36], decision_veto, decision_track,
                       expect_words[index][32], expect_words[index][31:0]));
      if (entry_optional(index))
        decisions_undefined++;
      expect_position = index + 1;
    end else if (expect_position < expect_count && entry_optional(expect_position)) begin
      decisions_undefined++;
    end else begin
      if (expect_position < expect_count)
        fail($sformatf("cycle %0d: decision for event number %02h (veto %0d track %08h), expected event %03h",
                       core_cycle - traffic_base, number, decision_veto, decision_track,
                       expect_words[expect_position][47:36]));
      else
        fail($sformatf("cycle %0d: extra decision for event number %02h (track %08h)",
                       core_cycle - traffic_base, number, decision_track));
      // find the event further on to keep checking in step
      for (int ahead = expect_position; ahead < expect_count && ahead < expect_position + 256; ahead++)
        if (expect_words[ahead][43:36] == number) begin
          expect_position = ahead + 1;
          break;
        end
    end
  endtask

  task automatic record_transfers();
    logic [63:0] word;
    bit          hit_taken [2];
    hit_taken = '{1'b0, 1'b0};
    for (int link = 0; link < 3; link++) begin
      if (!link_offer[link] || event_count[link] >= MAX_EVENTS - 1)
        continue;
      word = link_word(link, link_index[link]);

      // the first wait is judged once the events on the links by then are complete
      if (link_ready[link] !== 1'b1) begin
        if (backpressure_cycle < 0) begin
          backpressure_cycle = core_cycle;
          backpressure_link = link;
          backpressure_place = event_count[0];
          for (int other = 1; other < 3; other++)
            if (event_count[other] > backpressure_place)
              backpressure_place = event_count[other];
        end
        continue;
      end

      if (word[31:30] == 2'd1) begin
        event_end[link][event_count[link]] = core_cycle;
        event_number[link][event_count[link]] = word[11:0];
        if (link == 0)
          event_place[word[7:0]] = event_count[link];
        event_count[link]++;
        event_words[link][event_count[link]] = 0;
        if (link < 2)
          event_double[link][event_count[link]] = 1'b0;
      end else if (word[31:30] == 2'd0) begin
        if (event_words[link][event_count[link]] == 0)
          event_first[link][event_count[link]] = core_cycle;
        event_words[link][event_count[link]]++;
        if (link < 2)
          hit_taken[link] = 1'b1;
      end
    end
    if (hit_taken[0] && hit_taken[1]) begin
      event_double[0][event_count[0]] = 1'b1;
      event_double[1][event_count[1]] = 1'b1;
    end

    while (events_complete < event_count[0] && events_complete < event_count[1] &&
           events_complete < event_count[2]) begin
      judge_event(events_complete);
      events_complete++;
    end
  endtask

  always @(posedge core_clk) begin
    logic [63:0] word;
    longint      next_cycle;

    next_cycle = core_cycle + 1;

    // a hit word should be waiting in the first cycle after a core reset
    if (core_rst_n && core_release_edges == 3 && (link_offer[0] || link_offer[1] || reserved_offer))
      releases_with_offer++;

    // ports held while the core is in reset, and until the edge after the two-flop release synchronizer,
    // because ready comes from a register; the first two edges of the run are left out because a gate
    // netlist may clear its output flops only at an edge
    if (core_edges < 2)
      core_edges++;
    else if (!core_rst_n || core_release_edges > 0) begin
      if (link_ready !== 3'b000)
        fail($sformatf("ready %03b while the core is in reset", link_ready));
      if (decision_valid !== 1'b0)
        fail("decision_valid high while the core is in reset");
    end
    if (core_rst_n && core_release_edges > 0)
      core_release_edges--;

    if (initial_reset_done && core_rst_n && ring_rst_n &&
        $isunknown({link_ready, decision_valid, decision_veto, decision_track, ring_out_valid}))
      fail("an output is unknown after reset");

    if (decision_valid === 1'b1 && core_edges >= 2) begin
      progress++;
      check_decision();
    end else if (core_edges >= 2 && (decision_veto !== 1'b0 || decision_track !== 32'd0)) begin
      fail($sformatf("decision_veto %0d track %08h while decision_valid is low", decision_veto, decision_track));
    end

    // round robin: hit links that start offering hits in the same cycle fill their FIFOs alike, so while both
    // keep offering, the words taken on each stay within a few of the other's
    if (hit_offered(0) && hit_offered(1) && (turn_cycles > 0 || !(offered_before[0] || offered_before[1]))) begin
      automatic int gap;
      turn_cycles++;
      for (int link = 0; link < 2; link++)
        if (link_ready[link] === 1'b1)
          turn_taken[link]++;
      gap = turn_taken[0] > turn_taken[1] ? turn_taken[0] - turn_taken[1] : turn_taken[1] - turn_taken[0];
      if (gap > turn_gap_max)
        turn_gap_max = gap;
      if (gap > TURN_SLACK && !turn_failed) begin
        turn_failed = 1'b1;
        fail($sformatf("cycle %0d: hit links took %0d and %0d words since both started offering hits",
                       core_cycle - traffic_base, turn_taken[0], turn_taken[1]));
      end
    end else if (turn_cycles > 0) begin
      if (turn_cycles >= TURN_LONG)
        turn_stretches++;
      turn_cycles = 0;
      turn_taken = '{0, 0};
      turn_failed = 1'b0;
    end
    offered_before = '{link_offer[0], link_offer[1]};

    // transfers of the cycle that ends at this edge
    if (judge_latency && traffic_started)
      record_transfers();
    if (reserved_offer && link_ready[0] === 1'b1) begin
      reserved_offer = 1'b0;
      reserved_pending = 1'b0;
      reserved_accepted++;
    end
    for (int link = 0; link < 3; link++) begin
      if (link_offer[link] && link_ready[link] === 1'b1) begin
        word = link_word(link, link_index[link]);
        progress++;
        if (word[31:30] == 2'd1) begin
          eoe_cycle[link][word[7:0]] = core_cycle;
          eoe_transfers[link]++;
          eoe_last_cycle[link] = core_cycle;
          if (eoe_transfers[link] == 1)
            eoe_first_cycle[link] = core_cycle;
          if (capture_armed && !capture_done[link]) begin
            capture_done[link] = 1'b1;
            capture_number[link] = word[11:0];
          end
        end
        link_index[link]++;
        link_offer[link] = 1'b0;
        link_hold_until[link] = next_cycle;
        if (random_gaps && random_range(0, 3) == 0)
          link_hold_until[link] = next_cycle + random_range(1, 8);
      end
      if (check_workload && traffic_started && link_index[link] < link_count[link] &&
          link_ready[link] !== 1'b1 && !ready_low_seen[link]) begin
        ready_low_seen[link] = 1'b1;
        fail($sformatf("cycle %0d: ready of link %0d is low in the sustained workload", core_cycle - traffic_base, link));
      end
    end
    if (capture_armed && capture_done[0] && capture_done[1] && capture_done[2])
      resolve_boundary();

    // traffic cycle 0 is the first cycle after the setup phase
    if (!traffic_started && setup_done && traffic_enable) begin
      traffic_started = 1'b1;
      traffic_base = next_cycle;
    end

    // words offered in the next cycle
    for (int link = 0; link < 3; link++) begin
      if (!link_offer[link] && traffic_started && link_index[link] < link_count[link]) begin
        word = link_word(link, link_index[link]);
        if (next_cycle - traffic_base >= longint'(word[63:32]) && next_cycle >= link_hold_until[link])
          link_offer[link] = 1'b1;
      end
      link_valid[link] <= link_offer[link];
      word = link_word(link, link_index[link]);
      if (link_offer[link])
        link_data[link] <= word[31:0];
      else
        link_data[link] <= junk_data ? next_random() : 32'd0;
    end

    // before traffic, a reserved word stands in for the hit word offered across a reset
    reserved_offer = !traffic_started && reserved_pending;
    if (reserved_offer) begin
      link_valid[0] <= 1'b1;
      link_data[0] <= 32'h8000_0000;
    end

    core_cycle <= next_cycle;
  end

  // register shadow
  localparam logic [31:0] RESET_VALUE [5] = '{ID_VALUE, 32'd40, 32'd20, 32'd80, 32'd12};
  localparam logic [31:0] FIELD_MASK [6] = '{32'hFFFF_FFFF, 32'h7FF, 32'h3FF, 32'h3FF, 32'h3FF, 32'hFFFF};

  logic [31:0] shadow_register [6];
  bit          shadow_known [6];
  logic [47:0] shadow_geometry [256];
  bit          shadow_geometry_known [256];
  logic [31:0] setup_threshold [5];
  bit          geometry_loaded [256];
  int          geometry_entries [$];

  // GEOMETRY_HIGH has no reset and keeps its value
  task automatic shadow_core_reset();
    for (int index = 0; index < 5; index++) begin
      shadow_register[index] = RESET_VALUE[index];
      shadow_known[index] = 1'b1;
    end
  endtask

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'd1 && address <= 16'd5) begin
      shadow_register[address] = data & FIELD_MASK[address];
      shadow_known[address] = 1'b1;
    end else if (address[15:8] == 8'h10) begin
      shadow_geometry[address[7:0]] = {shadow_register[5][15:0], data};
      shadow_geometry_known[address[7:0]] = shadow_known[5];
    end
  endtask

  // a write cut by a reset leaves the old or the new value
  task automatic shadow_uncertain(input bit write, input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'd1 && address <= 16'd5) begin
      if (!write || (data & FIELD_MASK[address]) !== shadow_register[address])
        shadow_known[address] = 1'b0;
    end else if (address[15:8] == 8'h10) begin
      if (!write)
        shadow_known[5] = 1'b0;
      else if (!shadow_known[5] || {shadow_register[5][15:0], data} !== shadow_geometry[address[7:0]])
        shadow_geometry_known[address[7:0]] = 1'b0;
    end
  endtask

  function automatic logic [55:0] make_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    return {7'd0, write, address, data};
  endfunction

  // ring master and receiver
  logic [55:0] ring_received [$];
  logic [55:0] ring_partial;
  int          ring_partial_count;
  int          ring_reset_count;
  int          ring_packets_seen;
  int          ring_response_cycles_max;
  int          ring_busy_seen;
  int          ring_lost;

  always @(posedge ring_clk) begin
    if (ring_edges < 2)
      ring_edges++;
    if (!ring_rst_n) begin
      if (ring_edges >= 2 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high while ring_rst_n is low");
      ring_partial_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      // a byte right after a complete packet means the idle cycle between packets is missing
      if (ring_partial_count == 7) begin
        fail("ring packets sent without an idle cycle between them");
        ring_partial_count = 0;
      end
      ring_partial = {ring_partial[47:0], ring_out_data};
      ring_partial_count++;
      if (ring_partial_count == 7) begin
        ring_received.push_back(ring_partial);
        ring_packets_seen++;
        progress++;
      end
    end else begin
      if (ring_partial_count != 0 && ring_partial_count != 7)
        fail($sformatf("ring packet broken after %0d bytes", ring_partial_count));
      ring_partial_count = 0;
    end
  end

  // the ring inputs change 1 ns after the edge, clear of the sampling edge
  task automatic ring_drive_idle();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = junk_data ? next_random() : 8'd0;
  endtask

  // returns early with answered clear when a ring reset cuts the access; a core reset may lose the response
  task automatic ring_access(input logic [55:0] request, output bit answered, output logic [55:0] response);
    int reset_mark;
    int core_mark;
    int waited;
    reset_mark = ring_reset_count;
    core_mark = core_resets;
    answered = 1'b0;
    response = '0;
    if (ring_received.size() != 0) begin
      fail($sformatf("unsolicited ring packet %014h", ring_received[0]));
      ring_received.delete();
    end

    // a packet is seven consecutive bytes, so random idle cycles go only ahead of it
    while (ring_gaps && random_range(0, 1) == 0 && ring_reset_count == reset_mark)
      ring_drive_idle();
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      @(posedge ring_clk);
      if (ring_reset_count != reset_mark || !ring_rst_n)
        break;
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = request[55 - 8 * byte_index -: 8];
    end
    ring_drive_idle();

    waited = 0;
    while (ring_received.size() == 0 && ring_reset_count == reset_mark && ring_rst_n && waited < RESPONSE_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received.size() != 0) begin
      response = ring_received.pop_front();
      answered = 1'b1;
      if (waited > ring_response_cycles_max)
        ring_response_cycles_max = waited;
    end else if (ring_reset_count == reset_mark && ring_rst_n) begin
      if (core_resets == core_mark)
        fail($sformatf("no ring response to request %014h", request));
      else
        ring_lost++;
    end
  endtask

  // after its reset the node ignores input until it sees an idle cycle: a packet that runs on from bytes
  // offered during the reset is ignored, and the next packet is answered
  task automatic ring_resynchronize();
    logic [55:0] response;
    logic [55:0] ignored;
    int          waited;
    bit          from_reset;

    ignored = make_request(1'b0, 16'h0002, 32'd0);
    from_reset = ring_rst_n !== 1'b1;
    if (from_reset) begin
      forever begin
        @(posedge ring_clk);
        #1;
        if (ring_rst_n === 1'b1)
          break;
        ring_in_valid = 1'b1;
        ring_in_data = 8'hFF;
      end

      // first ring cycle after the release; on every other reset that cycle is idle instead, which the node
      // still samples in reset, so the packet behind it must be ignored as well
      if (ring_resets % 2 == 0) begin
        ring_in_valid = 1'b0;
        @(posedge ring_clk);
        #1;
      end
      for (int byte_index = 0; byte_index < 7; byte_index++) begin
        if (byte_index != 0) begin
          @(posedge ring_clk);
          #1;
        end
        ring_in_valid = 1'b1;
        ring_in_data = ignored[55 - 8 * byte_index -: 8];
      end
    end
    ring_drive_idle();
    ring_received.delete();

    ring_send_packet(make_request(1'b0, 16'h0000, 32'd0));
    ring_drive_idle();
    waited = 0;
    while (waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received.size() == 0)
      fail("no ring response after a ring reset");
    else if (ring_received[0] !== {8'h80, 16'h0000, ID_VALUE})
      fail($sformatf("first ring packet after a ring reset is %014h, expected a read of ID", ring_received[0]));
    if (ring_received.size() > 1)
      fail($sformatf("%0d ring packets after a ring reset, a packet run on from the reset was taken",
                     ring_received.size()));
    ring_received.delete();
    ring_resync_needed = 1'b0;
  endtask

  // a response carries the request's node, write bit and address, the write data as sent, and zero
  // data for a read that was not carried out
  function automatic bit response_matches(input logic [55:0] request, input logic [55:0] response, input int status);
    return response[55] == 1'b1 && response[54:52] == 3'(status) && response[51:48] == request[51:48] &&
           response[47:32] == request[47:32] &&
           (request[48] ? response[31:0] == request[31:0] : (status == 0 || response[31:0] == 32'd0));
  endfunction

  // idle cycles that end early at a ring reset
  task automatic ring_pause(input int cycles, input int ring_mark);
    for (int cycle = 0; cycle < cycles && ring_reset_count == ring_mark; cycle++)
      @(posedge ring_clk);
  endtask

  // one access, retried while the core is in reset, its data checked against the shadow
  task automatic ring_checked(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output bit answered, output logic [31:0] read_data);
    logic [55:0] request;
    logic [55:0] response;
    int          reset_mark;
    int          ring_mark;
    request = make_request(write, address, data);
    read_data = '0;
    reset_mark = core_resets;
    ring_mark = ring_reset_count;
    forever begin
      automatic int lost_mark = ring_lost;
      ring_access(request, answered, response);
      if ((answered && reset_run && response_matches(request, response, 3)) || ring_lost != lost_mark) begin
        ring_pause(20, ring_mark);
        if (ring_reset_count != ring_mark) begin
          answered = 1'b0;
          break;
        end
        continue;
      end
      break;
    end
    if (!answered) begin
      shadow_uncertain(write, address, data);
      return;
    end
    if (!response_matches(request, response, 0)) begin
      fail($sformatf("ring request %014h answered %014h", request, response));
      return;
    end
    read_data = response[31:0];
    if (write && response[31:0] !== data)
      fail($sformatf("ring write %014h answered with data %08h", request, response[31:0]));

    // a core reset during the access leaves the target unknown until it is read again
    if (core_resets != reset_mark) begin
      shadow_uncertain(write, address, data);
      if (!write && address >= 16'd1 && address <= 16'd5)
        shadow_known[address] = 1'b0;
      return;
    end

    if (write) begin
      shadow_write(address, data);
    end else if (address == 16'd0) begin
      if (read_data !== ID_VALUE)
        fail($sformatf("ID reads %08h", read_data));
    end else if (address >= 16'd1 && address <= 16'd5) begin
      if (shadow_known[address] && read_data !== shadow_register[address])
        fail($sformatf("register %0d reads %08h, expected %08h", address, read_data, shadow_register[address]));
      shadow_register[address] = read_data;
      shadow_known[address] = 1'b1;
    end else if (address[15:8] == 8'h10) begin
      if (shadow_geometry_known[address[7:0]] && read_data !== shadow_geometry[address[7:0]][31:0])
        fail($sformatf("geometry entry %02h reads %08h, expected %08h", address[7:0], read_data,
                       shadow_geometry[address[7:0]][31:0]));
      shadow_register[5] = {16'd0, shadow_geometry[address[7:0]][47:32]};
      shadow_known[5] = shadow_geometry_known[address[7:0]];
    end
  endtask

  task automatic ring_setup();
    logic [55:0] response;
    bit          answered;
    for (int index = 0; index < setup_count; index++) begin
      ring_access(setup_packets[index], answered, response);
      if (!answered)
        continue;
      if (!response_matches(setup_packets[index], response, 0) ||
          (setup_packets[index][48] && response[31:0] !== setup_packets[index][31:0]))
        fail($sformatf("setup request %014h answered %014h", setup_packets[index], response));
      if (setup_packets[index][48]) begin
        shadow_write(setup_packets[index][47:32], setup_packets[index][31:0]);
        if (setup_packets[index][47:40] == 8'h10 && !geometry_loaded[setup_packets[index][39:32]]) begin
          geometry_loaded[setup_packets[index][39:32]] = 1'b1;
          geometry_entries.push_back(int'(setup_packets[index][39:32]));
        end
      end
    end
    for (int index = 1; index < 5; index++)
      setup_threshold[index] = shadow_register[index];
    $display("setup: %0d packets, %0d geometry entries, thresholds %0d %0d %0d %0d", setup_count,
             geometry_entries.size(), setup_threshold[1], setup_threshold[2], setup_threshold[3], setup_threshold[4]);
  endtask

  // requests of ring.mem at their traffic cycles, checked against ring_expect.mem
  task automatic ring_script_run();
    logic [55:0] response;
    bit          answered;
    for (int index = 0; index < ring_count; index++) begin
      while (!(traffic_started && core_cycle - traffic_base >= longint'(ring_script[index][87:56])))
        @(posedge ring_clk);
      ring_access(ring_script[index][55:0], answered, response);
      if (answered && response !== ring_expect[index])
        fail($sformatf("traffic cycle %0d: ring request %014h answered %014h, expected %014h",
                       core_cycle - traffic_base, ring_script[index][55:0], response, ring_expect[index]));
      if (answered && ring_script[index][48] && response[54:52] == 3'd0)
        shadow_write(ring_script[index][47:32], ring_script[index][31:0]);
    end
  endtask

  // statuses, forwarding and the output queue, with no reset involved; a packet starts after an idle cycle
  task automatic ring_send_packet(input logic [55:0] packet);
    ring_drive_idle();
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[55 - 8 * byte_index -: 8];
    end
  endtask

  // packets in any order, with extra ones left for the caller
  task automatic ring_expect_set(input logic [55:0] expected [$], input int extra, input string what);
    int waited;
    int found;
    waited = 0;
    while (ring_received.size() < expected.size() + extra && waited < RESPONSE_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (20) @(posedge ring_clk);
    if (ring_received.size() != expected.size() + extra)
      fail($sformatf("%s: %0d ring packets instead of %0d", what, ring_received.size(), expected.size() + extra));
    foreach (expected[index]) begin
      found = -1;
      foreach (ring_received[slot])
        if (found < 0 && ring_received[slot] === expected[index])
          found = slot;
      if (found < 0)
        fail($sformatf("%s: packet %014h not seen", what, expected[index]));
      else
        ring_received.delete(found);
    end
  endtask

  task automatic ring_protocol_checks();
    logic [55:0] response;
    logic [55:0] expected [$];
    logic [55:0] forwarded;
    bit          answered;
    logic [31:0] read_data;
    int          entry;

    // a response of another node, and a request for node 3, pass unchanged
    forwarded = {8'hBA, 48'h1234_5678_9ABC};
    ring_access(forwarded, answered, response);
    if (answered && response !== forwarded)
      fail($sformatf("forwarded packet %014h came back as %014h", forwarded, response));
    ring_access({8'h07, 48'h0001_0000_0055}, answered, response);
    if (answered && response !== {8'h07, 48'h0001_0000_0055})
      fail($sformatf("request for node 3 came back as %014h", response));
    ring_access(make_request(1'b0, 16'h0020, 32'd0), answered, response);
    if (answered && response !== {8'hC0, 16'h0020, 32'd0})
      fail($sformatf("read of an unmapped address answered %014h", response));
    ring_access(make_request(1'b1, 16'h0006, 32'h1234), answered, response);
    if (answered && response !== {8'hC1, 16'h0006, 32'h1234})
      fail($sformatf("write to an unmapped address answered %014h", response));
    ring_checked(1'b1, 16'h0000, 32'h0BAD_0BAD, answered, read_data);
    ring_checked(1'b0, 16'h0000, 32'd0, answered, read_data);

    // a request right behind a geometry read that waits for a free merger cycle is answered busy, or
    // carried out if the read was quick; a forwarded packet behind them fills the output queue
    entry = geometry_entries.size() == 0 ? 0 : geometry_entries[0];
    ring_send_packet(make_request(1'b0, 16'h1000 + 16'(entry), 32'd0));
    ring_send_packet(make_request(1'b0, 16'h0002, 32'd0));
    ring_send_packet(forwarded);
    ring_drive_idle();
    expected = '{{8'h80, 16'h1000 + 16'(entry), shadow_geometry[entry][31:0]}, forwarded};
    ring_expect_set(expected, 1, "requests back to back");
    if (ring_received.size() == 1) begin
      response = ring_received.pop_front();
      if (response === {8'h90, 16'h0002, 32'd0})
        ring_busy_seen++;
      else if (response !== {8'h80, 16'h0002, shadow_register[2]})
        fail($sformatf("request behind a geometry read answered %014h", response));
    end
    ring_received.delete();
    shadow_register[5] = {16'd0, shadow_geometry[entry][47:32]};
    shadow_known[5] = shadow_geometry_known[entry];
  endtask

  function automatic bit senders_done();
    return link_index[0] >= link_count[0] && link_index[1] >= link_count[1] && link_index[2] >= link_count[2];
  endfunction

  // reset control
  bit replay_needed;
  bit ring_resync_needed;
  int core_resets;
  int ring_resets;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_resets++;
    decisions_since_reset = 0;
    boundary_pending = 1'b1;
    optional_from = expect_position;
    capture_armed = 1'b0;
    shadow_core_reset();
  endtask

  task automatic core_reset_release();
    bit differs;
    core_rst_n = 1'b1;
    core_release_edges = 3;
    differs = 1'b0;
    for (int index = 1; index < 5; index++)
      if (setup_threshold[index] !== RESET_VALUE[index])
        differs = 1'b1;
    if (differs) begin
      replay_needed = 1'b1;
    end else begin
      capture_done = '{3{1'b0}};
      capture_armed = 1'b1;
    end
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_count++;
    ring_resets++;
    ring_resync_needed = 1'b1;
  endtask

  // thresholds that setup changed are written again after a core reset
  task automatic replay_thresholds();
    bit          answered;
    logic [31:0] read_data;
    for (int index = 1; index < 5; index++)
      if (setup_threshold[index] !== RESET_VALUE[index]) begin
        ring_checked(1'b1, 16'(index), setup_threshold[index], answered, read_data);
        if (!answered)
          return;
      end
    replay_needed = 1'b0;
    capture_done = '{3{1'b0}};
    capture_armed = 1'b1;
  endtask

  task automatic random_ring_operation();
    bit          answered;
    logic [31:0] read_data;
    int          choice;
    int          entry;
    choice = random_range(0, 5);
    entry = geometry_entries.size() == 0 ? 0 : geometry_entries[random_range(0, geometry_entries.size() - 1)];
    case (choice)
      0: ring_checked(1'b0, 16'd0, 32'd0, answered, read_data);
      1: ring_checked(1'b0, 16'(random_range(1, 4)), 32'd0, answered, read_data);
      2: begin
        automatic int address = random_range(1, 4);
        if (shadow_known[address])
          ring_checked(1'b1, 16'(address), shadow_register[address], answered, read_data);
        else
          ring_checked(1'b0, 16'(address), 32'd0, answered, read_data);
      end
      3: begin
        ring_checked(1'b0, 16'h1000 + 16'(entry), 32'd0, answered, read_data);
        if (answered)
          ring_checked(1'b0, 16'd5, 32'd0, answered, read_data);
      end
      4: begin
        // same-value rewrite, so the decisions stay as the model has them; a core reset between the two
        // writes leaves GEOMETRY_HIGH as written, and a write cut by either reset stores the same value
        if (shadow_geometry_known[entry]) begin
          ring_checked(1'b1, 16'd5, {16'd0, shadow_geometry[entry][47:32]}, answered, read_data);
          if (answered)
            ring_checked(1'b1, 16'h1000 + 16'(entry), shadow_geometry[entry][31:0], answered, read_data);
        end
      end
      default: ring_checked(1'b0, 16'h0010 + 16'(random_range(0, 4)), 32'd0, answered, read_data);
    endcase
  endtask

  // ring master of the reset runs
  bit ring_random;
  bit ring_stop;

  task automatic ring_service();
    while (!ring_stop) begin
      if (ring_resync_needed) begin
        ring_resynchronize();
      end else if (replay_needed && core_rst_n) begin
        replay_thresholds();
      end else if (ring_random && traffic_started) begin
        automatic int ring_mark = ring_reset_count;
        random_ring_operation();
        ring_pause(random_range(0, 6), ring_mark);
      end else begin
        @(posedge ring_clk);
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // resets swept over an event boundary of hit link 0
  task automatic core_reset_sweep();
    int          offsets [11] = '{-16, -8, -4, -2, -1, 0, 1, 2, 4, 8, 16};
    int          target_eoe;
    longint      period;
    longint      target;
    realtime     release_time;
    bit          answered;
    logic [55:0] response;
    logic [55:0] request;
    target_eoe = 3;
    request = make_request(1'b0, 16'd1, 32'd0);
    foreach (offsets[step]) begin
      wait (eoe_transfers[0] >= target_eoe);
      if (link_index[0] >= link_count[0] - 600)
        break;
      period = (eoe_last_cycle[0] - eoe_first_cycle[0]) / (eoe_transfers[0] - 1);
      target = eoe_last_cycle[0] + period + offsets[step];
      while (core_cycle < target)
        @(posedge core_clk);
      #1.3;
      core_reset_assert();
      $display("note %t: core reset %0d cycles from the end of event %0d on hit link 0", $realtime,
               offsets[step], target_eoe);

      // every third reset is long and carries a ring request, which must be answered with status reset
      release_time = $realtime + ((step % 3 == 1) ? 1500.0 : 200.0);
      if (step % 3 == 1) begin
        #300;
        ring_access(request, answered, response);
        if (!answered || !response_matches(request, response, 3))
          fail($sformatf("ring read during a core reset answered %014h, expected status reset", response));
      end
      while ($realtime < release_time)
        @(posedge core_clk);
      #1.3;
      core_reset_release();
      while (boundary_pending && !senders_done())
        @(posedge core_clk);
      while (!(expect_position > optional_from && !entry_optional(expect_position - 1)) && !senders_done())
        @(posedge core_clk);
      target_eoe = eoe_transfers[0] + 1;
    end
  endtask

  task automatic ring_reset_storm(input int count);
    for (int step = 0; step < count && !senders_done(); step++) begin
      repeat (random_range(20, 90)) @(posedge ring_clk);
      #(real'(random_range(1, 48)) + 0.37);
      ring_reset_assert();
      #(real'(random_range(200, 600)));
      ring_rst_n = 1'b1;
      wait (!ring_resync_needed);
    end
  endtask

  task automatic both_reset_storm(input int count);
    for (int step = 0; step < count && !senders_done(); step++) begin
      wait_core_cycles(random_range(400, 1200));
      #1.3;
      ring_reset_assert();
      core_reset_assert();
      $display("note %t: both resets for 200 ns", $realtime);
      #200;
      ring_rst_n = 1'b1;
      core_reset_release();
      while ((boundary_pending || ring_resync_needed || replay_needed) && !senders_done())
        @(posedge core_clk);
    end
  endtask

  // resets at each cycle of a ring write, then a read-back
  int sweep_checks;
  int sweep_outcome [3][3];

  task automatic write_sweep();
    bit          answered;
    logic [31:0] read_data;
    logic [55:0] response;
    logic [55:0] request;
    logic [47:0] original;
    logic [47:0] previous;
    logic [47:0] written;
    logic [47:0] seen;
    int          entry;
    int          witness;
    int          kind;
    int          target;
    int          window_ns;
    int          step_ps;
    int          steps;
    int          offset_ps;
    realtime     start;

    if (geometry_entries.size() < 2) begin
      fail("the case loads fewer than two geometry entries");
      return;
    end
    entry = geometry_entries[0];
    witness = geometry_entries[geometry_entries.size() - 1];
    original = shadow_geometry[entry];

    // an undisturbed write gives the length of an access
    start = $realtime;
    ring_checked(1'b1, 16'd1, shadow_register[1], answered, read_data);
    window_ns = int'($realtime - start) + 100;
    $display("note: an undisturbed write takes %0d ns", window_ns - 100);

    for (kind = 0; kind < 3; kind++) begin
      // a core reset returns the thresholds to their reset values, so only the geometry entry is swept there
      step_ps = kind == 0 ? int'(core_period_ns * 1000.0) : (kind == 1 ? 25000 : 50000);
      steps = (kind == 0 ? 1 : 2) * (window_ns * 1000 / step_ps);
      for (int step = 0; step < steps; step++) begin
        target = kind == 0 ? 1 : step % 2;
        offset_ps = (kind == 0 ? step : step / 2) * step_ps;

        // stage a new value that differs from the old and from the reset value
        if (target == 0) begin
          previous = {16'd0, shadow_register[1]};
          written = {16'd0, 21'd0, (previous[10:0] == 11'd100) ? 11'd200 : 11'd100};
        end else begin
          previous = shadow_geometry[entry];
          written = (previous == original) ? original ^ 48'h5A5A_0F0F_3C3C : original;
          ring_checked(1'b1, 16'd5, {16'd0, written[47:32]}, answered, read_data);
        end
        request = make_request(1'b1, target == 0 ? 16'd1 : 16'h1000 + 16'(entry), written[31:0]);

        fork
          begin
            ring_access(request, answered, response);
            if (ring_resync_needed && !ring_rst_n)
              ring_resynchronize();
            if (answered && !(response_matches(request, response, 0) ||
                              (kind != 1 && response_matches(request, response, 3))))
              fail($sformatf("write %014h with a reset %0.1f ns in answered %014h", request,
                             real'(offset_ps) / 1000.0, response));
          end
          begin
            @(posedge ring_clk);
            #(real'(offset_ps) / 1000.0 + 0.9);
            if (kind != 0)
              ring_reset_assert();
            if (kind != 1) begin
              core_reset_assert();
              reserved_pending = 1'b1;
            end
            #200;
            if (kind != 0)
              ring_rst_n = 1'b1;
            if (kind != 1) begin
              core_rst_n = 1'b1;
              core_release_edges = 3;
            end
          end
        join
        wait (ring_rst_n && core_rst_n);
        if (ring_resync_needed)
          ring_resynchronize();
        boundary_pending = 1'b0;
        repeat (4) @(posedge ring_clk);

        // read back: the old or the new value, and for IP_CUT after a core reset the reset value or the new
        if (target == 0) begin
          shadow_known[1] = 1'b0;
          ring_checked(1'b0, 16'd1, 32'd0, answered, read_data);
          seen = {16'd0, read_data};
          if (!(seen == written || (kind == 1 && seen == previous) || (kind != 1 && seen == 48'd40)))
            fail($sformatf("IP_CUT reads %0d after a reset %0.1f ns into a write of %0d over %0d",
                           read_data, real'(offset_ps) / 1000.0, written, previous));
          shadow_register[1] = read_data;
          sweep_outcome[kind][seen == written ? 1 : 0]++;
        end else begin
          shadow_geometry_known[entry] = 1'b0;
          ring_checked(1'b0, 16'h1000 + 16'(entry), 32'd0, answered, read_data);
          seen[31:0] = read_data;
          ring_checked(1'b0, 16'd5, 32'd0, answered, read_data);
          seen[47:32] = read_data[15:0];
          if (seen == written || seen == previous) begin
            sweep_outcome[kind][seen == written ? 1 : 0]++;
          end else if (seen == {16'd0, written[31:0]}) begin
            sweep_outcome[kind][2]++;
            fail($sformatf("geometry entry reads %012h after a reset %0.1f ns into a write of %012h over %012h, %s",
                           seen, real'(offset_ps) / 1000.0, written, previous, "stored with GEOMETRY_HIGH cleared"));
          end else begin
            fail($sformatf("geometry entry reads %012h after a reset %0.1f ns into a write of %012h over %012h",
                           seen, real'(offset_ps) / 1000.0, written, previous));
          end
          shadow_geometry[entry] = seen;
          shadow_geometry_known[entry] = 1'b1;
          shadow_register[5] = {16'd0, seen[47:32]};
          if (kind != 1 && step % 8 == 1)
            ring_checked(1'b0, 16'h1000 + 16'(witness), 32'd0, answered, read_data);
        end
        sweep_checks++;
      end
    end

    geometry_high_kept(witness);

    // restore the table and thresholds, then run the traffic on it
    ring_checked(1'b1, 16'd5, {16'd0, original[47:32]}, answered, read_data);
    ring_checked(1'b1, 16'h1000 + 16'(entry), original[31:0], answered, read_data);
    for (int index = 1; index < 5; index++)
      ring_checked(1'b1, 16'(index), setup_threshold[index], answered, read_data);
    foreach (geometry_entries[index]) begin
      ring_checked(1'b0, 16'h1000 + 16'(geometry_entries[index]), 32'd0, answered, read_data);
      ring_checked(1'b0, 16'd5, 32'd0, answered, read_data);
    end
    if (reserved_accepted != core_resets)
      fail($sformatf("%0d reserved words offered across core resets, %0d taken", core_resets, reserved_accepted));
    $display("note: %0d reset points checked, geometry table read back", sweep_checks);
    foreach (sweep_outcome[kind])
      $display("note: %s reset, %0d writes lost, %0d carried out, %0d stored with GEOMETRY_HIGH cleared",
               kind == 0 ? "core" : (kind == 1 ? "ring" : "both"), sweep_outcome[kind][0], sweep_outcome[kind][1],
               sweep_outcome[kind][2]);
  endtask

  // a core reset between a GEOMETRY_HIGH write and a GEOMETRY write, with no request in flight
  task automatic geometry_high_kept(input int entry);
    bit          answered;
    logic [31:0] read_data;
    logic [55:0] request;
    logic [55:0] response;
    logic [47:0] original;
    logic [15:0] high;
    logic [31:0] low;
    logic [47:0] seen;

    original = shadow_geometry[entry];
    high = original[47:32] ^ 16'hA5A5;
    if (high == 16'd0)
      high = 16'h5A5A;
    low = original[31:0] ^ 32'h0F0F_F0F0;

    // both writes must be answered done, so they are not retried
    request = make_request(1'b1, 16'd5, {16'd0, high});
    ring_access(request, answered, response);
    if (!answered || !response_matches(request, response, 0))
      fail($sformatf("GEOMETRY_HIGH write %014h answered %014h", request, response));
    shadow_write(16'd5, {16'd0, high});

    core_reset_assert();
    reserved_pending = 1'b1;
    #200;
    core_rst_n = 1'b1;
    core_release_edges = 3;
    boundary_pending = 1'b0;
    wait_core_cycles(30);

    request = make_request(1'b1, 16'h1000 + 16'(entry), low);
    ring_access(request, answered, response);
    if (!answered || !response_matches(request, response, 0))
      fail($sformatf("GEOMETRY write %014h 30 cycles after a core reset answered %014h", request, response));
    shadow_geometry_known[entry] = 1'b0;
    ring_checked(1'b0, 16'h1000 + 16'(entry), 32'd0, answered, read_data);
    seen[31:0] = read_data;
    ring_checked(1'b0, 16'd5, 32'd0, answered, read_data);
    seen[47:32] = read_data[15:0];
    if (seen !== {high, low})
      fail($sformatf("geometry entry %02h reads %012h after a core reset between GEOMETRY_HIGH %04h and %s",
                     entry, seen, high, $sformatf("the write of %08h, expected %012h", low, {high, low})));
    else
      $display("note: GEOMETRY_HIGH %04h kept through a core reset, entry %02h stored %012h", high, entry, seen);

    ring_checked(1'b1, 16'd5, {16'd0, original[47:32]}, answered, read_data);
    ring_checked(1'b1, 16'h1000 + 16'(entry), original[31:0], answered, read_data);
  endtask

  // stop when nothing moves
  initial begin
    int last_progress;
    last_progress = -1;
    forever begin
      #400000;
      if (!run_finished && progress == last_progress) begin
        fail("watchdog: no transfer, decision or ring packet in 400 us");
        $display("BENCH FAIL");
        $finish;
      end
      last_progress = progress;
    end
  end

  initial begin
    #50000000;
    fail("watchdog: run longer than 50 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // a second case on the same setup, after the first has drained
  task automatic next_case(input string name);
    logic [55:0] first_setup [$];
    int          first_count;
    judging_summary();
    expect_earlier += expect_count;
    first_count = setup_count;
    for (int index = 0; index < setup_count; index++)
      first_setup.push_back(setup_packets[index]);

    @(negedge core_clk);
    case_name = name;
    load_case();
    if (setup_count != first_count)
      fail($sformatf("case %s has %0d setup packets, the first case %0d", name, setup_count, first_count));
    else
      for (int index = 0; index < setup_count; index++)
        if (setup_packets[index] !== first_setup[index]) begin
          fail($sformatf("case %s has setup packet %014h where the first case has %014h", name,
                         setup_packets[index], first_setup[index]));
          break;
        end
    for (int link = 0; link < 3; link++) begin
      link_index[link] = 0;
      link_hold_until[link] = 0;
      for (int number = 0; number < 256; number++)
        eoe_cycle[link][number] = -1;
    end
    for (int index = 0; index < MAX_EVENTS; index++)
      expect_optional[index] = 1'b0;
    expect_position = 0;
    judging_start();
    traffic_started = 1'b0;
  endtask

  task automatic wait_decisions();
    int quiet;
    quiet = 0;
    while (!senders_done())
      @(posedge core_clk);
    while (quiet < 5000) begin
      @(posedge core_clk);
      quiet++;
      if (expect_position >= expect_count)
        break;
    end
    wait_core_cycles(400);
    for (int index = expect_position; index < expect_count; index++)
      if (!entry_optional(index)) begin
        fail($sformatf("no decision for event %03h and %0d more", expect_words[index][47:36],
                       expect_count - index - 1));
        break;
      end
  endtask

  initial begin
    bit          answered;
    logic [31:0] read_data;
    logic [55:0] response;

    // defaults
    $timeformat(-9, 1, " ns", 0);
    error_count = 0;
    progress = 0;
    core_cycle = 0;
    traffic_base = 0;
    traffic_enable = 1'b1;
    traffic_started = 1'b0;
    setup_done = 1'b0;
    run_finished = 1'b0;
    initial_reset_done = 1'b0;
    expect_position = 0;
    expect_earlier = 0;
    boundary_pending = 1'b0;
    optional_from = 0;
    capture_armed = 1'b0;
    decisions_seen = 0;
    decisions_since_reset = 0;
    decisions_undefined = 0;
    vetoes_seen = 0;
    first_decision_cycle = 0;
    last_decision_cycle = 0;
    latency_count = 0;
    latency_max = 0;
    latency_min = 0;
    latency_first = 0;
    latency_later_max = 0;
    latency_later_min = 0;
    ring_reset_count = 0;
    ring_packets_seen = 0;
    ring_partial = '0;
    ring_partial_count = 0;
    ring_response_cycles_max = 0;
    ring_busy_seen = 0;
    ring_lost = 0;
    replay_needed = 1'b0;
    ring_resync_needed = 1'b0;
    ring_random = 1'b0;
    ring_stop = 1'b0;
    core_resets = 0;
    ring_resets = 0;
    sweep_checks = 0;
    foreach (sweep_outcome[kind, outcome])
      sweep_outcome[kind][outcome] = 0;
    core_release_edges = 0;
    reserved_pending = 1'b0;
    reserved_offer = 1'b0;
    reserved_accepted = 0;
    core_edges = 0;
    ring_edges = 0;
    releases_with_offer = 0;
    offered_before = '{1'b0, 1'b0};
    turn_cycles = 0;
    turn_taken = '{0, 0};
    turn_gap_max = 0;
    turn_stretches = 0;
    turn_failed = 1'b0;
    for (int link = 0; link < 3; link++) begin
      eoe_first_cycle[link] = 0;
      link_index[link] = 0;
      link_offer[link] = 1'b0;
      link_hold_until[link] = 0;
      eoe_transfers[link] = 0;
      eoe_last_cycle[link] = 0;
      ready_low_seen[link] = 1'b0;
      capture_done[link] = 1'b0;
      capture_number[link] = '0;
      for (int number = 0; number < 256; number++)
        eoe_cycle[link][number] = -1;
    end
    for (int index = 0; index < MAX_EVENTS; index++)
      expect_optional[index] = 1'b0;
    for (int index = 0; index < 256; index++) begin
      geometry_loaded[index] = 1'b0;
      shadow_geometry[index] = '0;
      shadow_geometry_known[index] = 1'b0;
    end
    shadow_register[5] = 32'd0;
    shadow_known[5] = 1'b0;
    shadow_core_reset();
    link_valid <= 3'b000;
    link_data <= '{3{32'd0}};
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;

    // both resets fall after time zero, so asynchronously reset flops act from a random start
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "workload":                  case_name = "sustained";
      "stalls":                    case_name = "sustained";
      "core_reset", "ring_reset",
      "both_reset", "write_reset": case_name = "reset_sweep";
      default:                     case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    check_workload = test_name == "workload";
    random_gaps = test_name inside {"stalls", "both_reset"};
    ring_gaps = test_name == "stalls";
    junk_data = test_name != "workload";
    reset_run = test_name inside {"core_reset", "ring_reset", "both_reset", "write_reset"};
    judge_latency = test_name inside {"back_to_back", "cluster_lag", "late_clusters"};
    judging_start();
    $display("run %s on case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, core_period_ns);
    load_case();

    // power-on reset of both domains
    #300.9;
    ring_rst_n = 1'b1;
    #21.3;
    core_rst_n = 1'b1;
    initial_reset_done = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring_setup();
    ring_checked(1'b0, 16'd0, 32'd0, answered, read_data);

    if (test_name == "write_reset") begin
      traffic_enable = 1'b0;
      setup_done = 1'b1;
      write_sweep();
      traffic_enable = 1'b1;
      wait (traffic_started);
    end else begin
      setup_done = 1'b1;
      wait (traffic_started);
    end

    case (test_name)
      "core_reset": begin
        fork
          ring_service();
          begin
            core_reset_sweep();
            wait_decisions();
            ring_stop = 1'b1;
          end
        join
      end
      "ring_reset": begin
        ring_random = 1'b1;
        fork
          ring_service();
          begin
            ring_reset_storm(8);
            wait_decisions();
            ring_stop = 1'b1;
          end
        join
      end
      "both_reset": begin
        ring_random = 1'b1;
        fork
          ring_service();
          begin
            both_reset_storm(5);
            wait_decisions();
            ring_stop = 1'b1;
          end
        join
      end
      "write_reset": begin
        wait_decisions();
      end
      default: begin
        fork
          begin
            // the protocol checks go ahead of a script that starts late, so that traffic is still running
            if (!check_workload && (ring_count == 0 || ring_script[0][87:56] > 2000))
              ring_protocol_checks();
            ring_script_run();
            if (!check_workload && !(ring_count == 0 || ring_script[0][87:56] > 2000))
              ring_protocol_checks();
          end
          wait_decisions();
        join
        if (test_name == "cluster_lag") begin
          next_case("cluster_pairs");
          wait_decisions();
        end
      end
    endcase
    // the decision counter restarts at a core reset
    ring_access(make_request(1'b0, 16'h0010, 32'd0), answered, response);
    if (answered && response !== {8'h80, 16'h0010, 16'd0, 16'(decisions_since_reset)})
      fail($sformatf("EVENTS_DECIDED read answered %014h after %0d decisions", response, decisions_since_reset));
    run_finished = 1'b1;

    // summary
    $display("decisions %0d (vetoes %0d, %0d not defined by a reset), expected %0d", decisions_seen, vetoes_seen,
             decisions_undefined, expect_earlier + expect_count);
    if (core_resets > 0)
      $display("a hit word was waiting in the first cycle after %0d of %0d core resets", releases_with_offer,
               core_resets);
    $display("ring packets %0d (%0d busy), longest wait for a response %0d ring cycles, core resets %0d, ring resets %0d",
             ring_packets_seen, ring_busy_seen, ring_response_cycles_max, core_resets, ring_resets);
    if (latency_count > 0)
      $display("latency first %0d, later %0d to %0d cycles", latency_first, latency_later_min, latency_later_max);
    if (judge_latency)
      judging_summary();
    if (turn_stretches > 0)
      $display("both hit links offered hits together for %0d cycles or more %0d times, words taken at most %0d apart",
               TURN_LONG, turn_stretches, turn_gap_max);
    // the corners case has one such event, without which round robin goes unchecked
    if (case_name == "corners" && turn_stretches == 0)
      fail($sformatf("the hit links never offered hits together for %0d cycles", TURN_LONG));
    if (check_workload) begin
      if (decisions_seen < 2) begin
        fail("fewer than two decisions in the workload");
      end else begin
        if (latency_count != decisions_seen)
          fail($sformatf("latency measured for %0d of %0d decisions", latency_count, decisions_seen));
        // the first event has no scan ahead of it, so it may be faster
        if (latency_later_min != latency_later_max || latency_first > latency_later_min)
          fail($sformatf("latency not flat: first %0d, later %0d to %0d", latency_first, latency_later_min,
                         latency_later_max));
        if ((last_decision_cycle - first_decision_cycle) / (decisions_seen - 1) > 200)
          fail("event_cycles above 200");
        $display("FIGURE event_cycles %0d", (last_decision_cycle - first_decision_cycle) / (decisions_seen - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
