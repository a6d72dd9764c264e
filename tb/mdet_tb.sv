module mdet_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mdet_model_pkg::*;
  import mdet_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 3;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam int READY_AFTER_RELEASE = 9;

  localparam int LATENCY = 20;
  localparam int RING = 32;
  localparam int WAIT_LIMIT = 24;

  localparam int DECODER_AFTER_PASS = 0;
  localparam int DECODER_PER_ELEMENT = 1;
  localparam int DECODER_EAGER = 2;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;
  localparam int RESPONSE_ABORTED = 3;

  localparam int CUT_COMMIT = 0;
  localparam int CUT_CONFIG = 1;
  localparam int CUT_STATUS = 2;
  localparam int CUT_REFUSED = 3;

  typedef struct {
    config_t setting;
    bit force_start;
    int pause_epoch;
  } plan_t;

  typedef struct {
    logic [95:0] data;
    int not_before;
  } apriori_beat_t;

  typedef struct {
    int gap;
    bit select;
    logic [1:0] trans;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] check_mask;
    logic [31:0] check_value;
    int other_waits;
    int tag;
    int phase_edge;
    int reset_edge;
  } bus_item_t;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic in_valid;
  logic in_ready;
  logic [191:0] in_data;
  logic llr_valid;
  logic llr_ready;
  logic [95:0] llr_data;
  logic llr_last;
  logic apr_valid;
  logic apr_ready;
  logic [95:0] apr_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  mdet dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .apr_valid (apr_valid),
    .apr_ready (apr_ready),
    .apr_data  (apr_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  int seed;
  bit back_pressure;
  int llr_ready_percent;
  int input_gap_percent;
  int apriori_gap_percent;
  int apriori_burst_limit;
  int decoder_mode;
  int turnaround;
  int watchdog_cycles;
  bit hold_over;
  bit check_rates;
  bit apriori_jitter;
  int quiet_percent;
  int edge_percent;
  int edge_count;

  logic [63:0] random_input;
  logic [63:0] random_rows;
  logic [63:0] random_ready;
  logic [63:0] random_decoder;
  logic [63:0] random_bus;
  logic [63:0] random_test;

  int cycle;
  int fabric_cycle;

  // core configuration as seen from the fabric
  config_t core_config;
  bit core_configured;
  config_t core_alternative;
  bit core_ambiguous;
  bit core_uncertain;
  config_t commit_value;
  bit commit_in_flight;
  bit commit_in_reset;
  int commit_epoch;
  int pending_sure_until;
  logic [31:0] shadow_control;
  logic [31:0] shadow_config;

  // resets as sampled
  int core_reset_count;
  int core_since_release;
  int fabric_since_release;
  bit ready_watch;
  bit core_window;
  bit core_held;
  int fabric_reset_count;
  bit fabric_window;

  // scoreboard
  config_t batch_config [RING][2];
  logic [1:0] batch_alive [RING];
  int batch_length [RING];
  int batch_passes [RING];
  int batch_start_cycle [RING];
  bit batch_resolves [RING];
  logic [191:0] element_first [RING][256];
  logic [191:0] element_second [RING][256];
  logic [191:0] apriori_rows [RING][3][256];
  bit apriori_taken [RING][3][256];
  int zero_cycle [RING][3][256];
  int write_cycle [RING][3][256];
  int pass_first_beat [RING][3];
  bit pass_gapless [RING][3];

  int started;
  bit input_open;
  int input_batch;
  int input_element;
  int input_beat;
  int input_first_cycle;
  bit input_closed;

  bit apriori_active;
  int apriori_batch;
  int apriori_pass;
  int apriori_element;
  int apriori_beat;
  logic [95:0] apriori_half;

  bit reading_active;
  int reading_batch;
  int read_pass;
  int read_element;
  int last_read;
  int row_batch [$];
  int row_pass [$];
  int row_element [$];
  int row_cycle [$];
  bit row_deferred [$];

  int check_batch;
  int check_pass;
  int check_element;
  int check_beat;
  bit expected_ready;
  logic [191:0] expected_rows [2];
  bit llr_waiting;
  logic [95:0] llr_held;
  logic llr_held_last;
  logic [95:0] decoder_half;
  logic [191:0] decoder_rows [$];
  int checked_beats;
  int changes_in_flight;
  int rows_ahead;
  int stalled_cycles;

  // east port and stall
  int port_beats;
  int port_beats_before;
  bit stalled;
  int advance;
  int last_unstalled;
  int entry_due [$];
  bit apr_ready_expected;
  int pipeline_stalls;

  // figures
  longint total_elements;
  longint total_window;
  int latency_max;
  int batch_cycles_figure;
  int figure_batch;
  longint rate_elements [5];
  longint rate_window [5];

  // sources
  plan_t plans [$];
  int source_element;
  int source_beat;
  bit source_generated;
  logic [191:0] source_first;
  logic [191:0] source_second;
  bit stale_input;
  bit release_stale;
  apriori_beat_t apriori_queue [$];
  int apriori_skip;
  int apriori_burst_left;
  int apriori_gap_left;
  bit stale_apriori;

  // bus master
  bus_item_t bus_queue [$];
  bus_item_t address_item;
  bus_item_t data_item;
  bus_item_t address_late;
  bit address_settle;
  bit address_busy;
  bit data_busy;
  bit data_ours;
  logic other_ready;
  int other_left;
  int idle_run;
  bit armed;
  int wait_count;
  bit error_first;
  int next_tag;
  int master_lag;
  int stray_edge;
  int bus_response [int];
  logic [31:0] bus_read [int];

  assign hready = data_ours ? hreadyout : other_ready;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, hclk cycle %0d)", test_name, reason, cycle, fabric_cycle);
    $error("%s", reason);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // odd offset so that the two clocks never share an edge
  initial begin
    hclk = 1'b0;
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  function automatic int slot_of(input int batch);
    return batch % RING;
  endfunction

  function automatic string position_text(input int batch, input int pass, input int element, input int beat);
    return $sformatf("batch %0d RE %0d pass %0d beat %0d", batch, element, pass + 1, beat);
  endfunction

  function automatic string row_difference(input logic [191:0] expected, input logic [191:0] got, input int beat);
    llr_row_t expected_positions;
    llr_row_t got_positions;
    expected_positions = unpack_row(expected);
    got_positions = unpack_row(got);
    for (int p = 12 * beat; p < 12 * beat + 12; p++) begin
      if (expected_positions[p] != got_positions[p]) begin
        return $sformatf("first difference at position %0d: expected %0d, got %0d", p, expected_positions[p], got_positions[p]);
      end
    end
    return "no difference";
  endfunction

  // core reset flush
  task automatic flush_core();
    check_batch = started;
    check_pass = 0;
    check_element = 0;
    check_beat = 0;
    expected_ready = 0;
    llr_waiting = 0;
    input_open = 0;
    input_closed = 0;
    apriori_active = 0;
    reading_active = 0;
    row_batch.delete();
    row_pass.delete();
    row_element.delete();
    row_cycle.delete();
    row_deferred.delete();
    decoder_rows.delete();
    entry_due.delete();
    port_beats = 0;
    port_beats_before = 0;
    apr_ready_expected = 0;
    plans.delete();
    source_element = 0;
    source_beat = 0;
    source_generated = 0;
    stale_input = hold_over && in_valid;
    stale_apriori = hold_over && apr_valid;
    release_stale = 0;
    apriori_queue.delete();
    apriori_skip = 0;
    core_configured = 0;
    core_ambiguous = 0;
    if (commit_in_flight && !commit_in_reset) begin
      core_uncertain = 1;
    end
    if (!stale_input) in_valid <= 1'b0;
    if (!stale_apriori) apr_valid <= 1'b0;
  endtask

  function automatic void complete_commit();
    core_config = commit_value;
    core_configured = !core_uncertain;
    core_ambiguous = 0;
    commit_in_flight = 0;
    commit_epoch++;
  endfunction

  // batch start
  function automatic void start_batch();
    int slot;
    int count;
    config_t options [2];
    count = 0;
    if (core_uncertain) begin
      if (!commit_in_flight && core_alternative.enable) begin
        options[count++] = core_alternative;
      end
    end else if (commit_in_flight) begin
      if (core_configured && core_config.enable) options[count++] = core_config;
      if (commit_value.enable) options[count++] = commit_value;
      if (core_ambiguous) fail("bench: a commit was issued before an ambiguous configuration was resolved");
    end else if (core_ambiguous) begin
      if (core_config.enable) options[count++] = core_config;
      if (core_alternative.enable) options[count++] = core_alternative;
    end else if (core_configured && core_config.enable) begin
      options[count++] = core_config;
    end
    if (count == 0) begin
      fail("a batch started although the core holds no enabled configuration");
    end
    if (count == 2 && (options[0].length != options[1].length || options[0].passes != options[1].passes)) begin
      fail("bench: a batch started while two configurations of different length or passes were possible");
    end
    if (plans.size() == 0 || plans[0].setting.length != options[0].length || plans[0].setting.passes != options[0].passes) begin
      fail($sformatf("batch %0d started with %s, which the input source did not plan", started, describe(options[0])));
    end
    if (started > check_batch && options[0] != batch_config[slot_of(started - 1)][0]) changes_in_flight++;
    slot = slot_of(started);
    batch_config[slot][0] = options[0];
    batch_config[slot][1] = options[count - 1];
    batch_alive[slot] = (count == 2) ? 2'b11 : 2'b01;
    batch_length[slot] = int'(options[0].length);
    batch_passes[slot] = int'(options[0].passes);
    batch_start_cycle[slot] = cycle;
    batch_resolves[slot] = core_ambiguous && !commit_in_flight;
    if (core_uncertain && !commit_in_flight) begin
      core_config = core_alternative;
      core_configured = 1;
      core_uncertain = 0;
    end
    for (int pass = 0; pass < 3; pass++) begin
      pass_first_beat[slot][pass] = -1;
      pass_gapless[slot][pass] = 1;
      for (int element = 0; element < 256; element++) begin
        apriori_taken[slot][pass][element] = 0;
        zero_cycle[slot][pass][element] = -1;
        write_cycle[slot][pass][element] = -1;
      end
    end
    if (started - check_batch >= RING - 1) fail("bench: too many batches outstanding");
    if (apriori_active) fail($sformatf("batch %0d started before batch %0d took all its a-priori rows", started, apriori_batch));
    if (reading_active) fail($sformatf("batch %0d started before batch %0d issued its last read", started, reading_batch));
    if (batch_passes[slot] > 1) begin
      apriori_active = 1;
      apriori_batch = started;
      apriori_pass = 1;
      apriori_element = 0;
      apriori_beat = 0;
    end
    input_open = 1;
    input_batch = started;
    input_element = 0;
    input_beat = 0;
    input_first_cycle = cycle;
    started++;
    if (decoder_mode == DECODER_EAGER && batch_passes[slot] > 1) begin
      for (int row = 0; row < (batch_passes[slot] - 1) * batch_length[slot]; row++) begin
        push_apriori_row(random_apriori(random_decoder), cycle + random_range(random_decoder, 1, 4));
      end
    end
  endfunction

  function automatic void push_apriori_row(input logic [191:0] row, input int not_before);
    apriori_beat_t entry;
    for (int beat = 0; beat < 2; beat++) begin
      if (apriori_skip > 0) begin
        apriori_skip--;
      end else begin
        entry.data = row[96 * beat +: 96];
        entry.not_before = not_before;
        apriori_queue.push_back(entry);
      end
    end
  endfunction

  // a commit that waited through a core reset is copied as soon as the core leaves reset
  function automatic void check_ready_edge();
    if (core_since_release < READY_AFTER_RELEASE && in_ready) begin
      fail($sformatf("in_ready rose %0d clk edges after rst_n rose, expected %0d", core_since_release, READY_AFTER_RELEASE));
    end
    if (core_since_release == READY_AFTER_RELEASE) begin
      if (in_ready !== 1'b1) fail($sformatf("in_ready was still low %0d clk edges after rst_n rose", READY_AFTER_RELEASE));
      ready_watch = 0;
    end
  endfunction

  // ready and valid rules
  function automatic void check_rules();
    bit known;
    if (core_window) return;
    if ($isunknown(in_ready) || $isunknown(apr_ready) || $isunknown(llr_valid) || $isunknown(llr_last)) begin
      fail($sformatf("a control output is unknown (in_ready %b, apr_ready %b, llr_valid %b, llr_last %b)", in_ready, apr_ready, llr_valid, llr_last));
    end
    if (llr_valid && ($isunknown(llr_last) || $isunknown(llr_data))) begin
      fail("llr_data or llr_last is unknown while llr_valid is high");
    end
    if (core_held) begin
      if (in_ready || apr_ready || llr_valid) fail("a stream is active while rst_n is held low");
      return;
    end
    known = core_configured && !commit_in_flight && !core_ambiguous && !core_uncertain;
    if (!core_configured && !commit_in_flight && !core_ambiguous && !core_uncertain && in_ready) begin
      fail("in_ready is high before a commit completed after the core reset");
    end
    if (known && !core_config.enable && in_ready) begin
      fail("in_ready is high while ENABLE is clear in the core");
    end
    if (known && core_config.enable && in_ready != (!input_closed && !stalled)) begin
      if (stalled) fail($sformatf("in_ready is high in a stalled cycle (%0d LLR beats were held in the cycle before)", port_beats_before));
      else if (input_closed) fail("in_ready is high while the batch in the buffers has reads left to issue");
      else fail("in_ready is low although a batch may start or continue");
    end
    if (apr_ready !== apr_ready_expected) begin
      if (!apriori_active) fail("apr_ready is high while no pass of a batch in the buffers takes a-priori rows");
      else fail($sformatf("apr_ready is %b, expected %b (row %0d of pass %0d, %0d reads issued in that pass)", apr_ready, apr_ready_expected,
                          apriori_element, apriori_pass + 1, (reading_active && read_pass == apriori_pass) ? read_element : 0));
    end
  endfunction

  function automatic void monitor_input();
    int slot;
    if (!(in_valid && in_ready)) return;
    if (stale_input) begin
      if (!core_window && rst_n) fail("an input beat held over the core reset was accepted");
      return;
    end
    if (core_window || !rst_n) return;
    if (!input_open) begin
      if (source_element != 0 || source_beat != 0) fail("bench: input source out of step at a batch start");
      start_batch();
    end
    if (source_element != input_element || source_beat != input_beat) begin
      fail($sformatf("input beat %0d of RE %0d accepted where the source holds beat %0d of RE %0d", input_beat, input_element, source_beat, source_element));
    end
    slot = slot_of(input_batch);
    if (input_beat == 0) begin
      element_first[slot][input_element] = in_data;
      input_beat = 1;
      return;
    end
    element_second[slot][input_element] = in_data;
    zero_cycle[slot][0][input_element] = cycle;
    schedule_entry();
    if (batch_passes[slot] > 1 && peak_variance(element_first[slot][input_element], in_data, int'(batch_config[slot][0].layers)) >= 64'd16777216) begin
      fail("bench: stimulus takes s4 beyond 24 bits");
    end
    input_beat = 0;
    input_element++;
    if (input_element == batch_length[slot]) begin
      input_open = 0;
      pass_gapless[slot][0] = (cycle - input_first_cycle + 1 == 2 * batch_length[slot]);
      if (batch_passes[slot] > 1) begin
        input_closed = 1;
        reading_active = 1;
        reading_batch = input_batch;
        read_pass = 1;
        read_element = 0;
        last_read = cycle;
      end
    end
  endfunction

  function automatic void monitor_apriori();
    int slot;
    if (!(apr_valid && apr_ready)) return;
    if (stale_apriori) begin
      if (!core_window && rst_n) fail("an a-priori beat held over the core reset was accepted");
      return;
    end
    if (core_window || !rst_n) return;
    if (!apriori_active) fail("an a-priori beat was accepted with no pass to take it");
    slot = slot_of(apriori_batch);
    if (apriori_beat == 0) begin
      apriori_half = apr_data;
      apriori_beat = 1;
      return;
    end
    apriori_rows[slot][apriori_pass][apriori_element] = {apr_data, apriori_half};
    apriori_taken[slot][apriori_pass][apriori_element] = 1;
    if (apriori_pass > 1 && apriori_batch == check_batch && check_pass < apriori_pass) rows_ahead++;
    if (apriori_pass > 1) begin
      if (zero_cycle[slot][apriori_pass - 1][apriori_element] < 0) begin
        fail($sformatf("row %0d of pass %0d was accepted before pass %0d read RE %0d", apriori_element, apriori_pass + 1, apriori_pass, apriori_element));
      end
    end
    row_batch.push_back(apriori_batch);
    row_pass.push_back(apriori_pass);
    row_element.push_back(apriori_element);
    row_cycle.push_back(cycle);
    row_deferred.push_back(0);
    apriori_beat = 0;
    apriori_element++;
    if (apriori_element == batch_length[slot]) begin
      apriori_element = 0;
      apriori_pass++;
      if (apriori_pass == batch_passes[slot]) apriori_active = 0;
    end
  endfunction

  // both beats of an RE enter the east port after a fixed count of unstalled cycles
  function automatic void schedule_entry();
    entry_due.push_back(advance + LATENCY - 2);
    entry_due.push_back(advance + LATENCY - 1);
  endfunction

  function automatic void update_port();
    bit entered;
    int rows;
    int reads;
    int slot;
    if (!rst_n) begin
      entry_due.delete();
      port_beats = 0;
      port_beats_before = 0;
      apr_ready_expected = 0;
      last_unstalled = cycle;
      return;
    end
    entered = !stalled && entry_due.size() > 0 && entry_due[0] == advance;
    if (entered) void'(entry_due.pop_front());
    port_beats_before = port_beats;
    port_beats = port_beats + int'(entered) - int'(llr_valid && llr_ready);
    if (stalled) pipeline_stalls++;
    else last_unstalled = cycle;

    // apr_ready of the next cycle
    apr_ready_expected = 0;
    slot = slot_of(apriori_batch);
    if (apriori_active && batch_start_cycle[slot] < cycle) begin
      rows = (apriori_pass - 1) * batch_length[slot] + apriori_element;
      reads = (reading_active && reading_batch == apriori_batch) ? (read_pass - 1) * batch_length[slot] + read_element : 0;
      apr_ready_expected = apriori_beat == 1 || rows - reads < batch_length[slot];
    end
  endfunction

  // read issue and bank writes
  function automatic void predict_reads();
    int slot;
    int index;
    bit read_now;
    read_now = 0;
    if (reading_active) begin
      slot = slot_of(reading_batch);
      if (write_cycle[slot][read_pass][read_element] >= 0 && write_cycle[slot][read_pass][read_element] < cycle && !stalled && last_unstalled > last_read) begin
        read_now = 1;
        zero_cycle[slot][read_pass][read_element] = cycle;
        schedule_entry();
        last_read = cycle;
        read_element++;
        if (read_element == batch_length[slot]) begin
          read_element = 0;
          read_pass++;
          if (read_pass == batch_passes[slot]) begin
            reading_active = 0;
            input_closed = 0;
          end
        end
      end
    end
    index = 0;
    while (index < row_cycle.size()) begin
      if ((!row_deferred[index] && row_cycle[index] == cycle - 1 && !read_now) || (row_deferred[index] && row_cycle[index] == cycle - 2)) begin
        write_cycle[slot_of(row_batch[index])][row_pass[index]][row_element[index]] = cycle;
        row_batch.delete(index);
        row_pass.delete(index);
        row_element.delete(index);
        row_cycle.delete(index);
        row_deferred.delete(index);
      end else begin
        if (!row_deferred[index] && row_cycle[index] == cycle - 1) row_deferred[index] = 1;
        index++;
      end
    end
  endfunction

  function automatic void prepare_expected();
    int slot;
    logic [191:0] apriori;
    slot = slot_of(check_batch);
    if (check_pass == 0) begin
      if (!(check_batch < input_batch || !input_open || check_element < input_element)) begin
        fail($sformatf("LLR beat for %s before the RE was received", position_text(check_batch, check_pass, check_element, check_beat)));
      end
      apriori = '0;
    end else begin
      if (!apriori_taken[slot][check_pass][check_element]) begin
        fail($sformatf("LLR beat for %s before its a-priori row was accepted", position_text(check_batch, check_pass, check_element, check_beat)));
      end
      apriori = apriori_rows[slot][check_pass][check_element];
    end
    for (int option = 0; option < 2; option++) begin
      expected_rows[option] = detect(element_first[slot][check_element], element_second[slot][check_element], apriori,
                                     int'(batch_config[slot][option].layers), int'(batch_config[slot][option].modulation), check_pass == 0);
    end
    expected_ready = 1;
  endfunction

  function automatic int expected_llr_cycle();
    int zero;
    zero = zero_cycle[slot_of(check_batch)][check_pass][check_element];
    if (zero < 0) return -1;
    return zero + LATENCY - 1 + check_beat;
  endfunction

  function automatic void check_llr();
    int slot;
    int due;
    bit last_expected;
    logic [1:0] matching;
    logic [191:0] got_row;
    if (core_window || !rst_n) begin
      llr_waiting = 0;
      return;
    end
    if (llr_waiting && !(llr_valid && llr_data == llr_held && llr_last == llr_held_last)) begin
      fail("llr_valid fell or llr_data changed before the beat was transferred");
    end
    llr_waiting = 0;
    if (llr_valid !== (port_beats > 0)) begin
      fail($sformatf("llr_valid is %b with %0d LLR beats in the port", llr_valid, port_beats));
    end
    if (check_batch == started) begin
      if (llr_valid) fail("llr_valid is high with no RE in flight");
      return;
    end
    slot = slot_of(check_batch);
    due = back_pressure ? -1 : expected_llr_cycle();
    if (!llr_valid) begin
      if (due >= 0 && due <= cycle) begin
        fail($sformatf("no LLR beat for %s, due in cycle %0d (cycle 0 is %0d)", position_text(check_batch, check_pass, check_element, check_beat), due, zero_cycle[slot][check_pass][check_element]));
      end
      return;
    end
    if (!expected_ready) prepare_expected();
    got_row = {2{llr_data}};
    matching = 2'b00;
    for (int option = 0; option < 2; option++) begin
      if (batch_alive[slot][option] && expected_rows[option][96 * check_beat +: 96] == llr_data) matching[option] = 1;
    end
    if (matching == 2'b00) begin
      fail($sformatf("LLR mismatch at %s (%s): expected %h, got %h, %s", position_text(check_batch, check_pass, check_element, check_beat),
                     describe(batch_config[slot][batch_alive[slot][0] ? 0 : 1]),
                     expected_rows[batch_alive[slot][0] ? 0 : 1][96 * check_beat +: 96], llr_data,
                     row_difference(expected_rows[batch_alive[slot][0] ? 0 : 1], got_row, check_beat)));
    end
    last_expected = (check_beat == 1) && (check_element == batch_length[slot] - 1);
    if (llr_last !== last_expected) begin
      fail($sformatf("llr_last is %0d at %s", llr_last, position_text(check_batch, check_pass, check_element, check_beat)));
    end
    if (!back_pressure) begin
      if (due < 0 || due != cycle) begin
        fail($sformatf("LLR beat for %s in cycle %0d, expected in cycle %0d (cycle 0 is %0d)", position_text(check_batch, check_pass, check_element, check_beat),
                       cycle, due, zero_cycle[slot][check_pass][check_element]));
      end
    end
    if (!llr_ready) begin
      stalled_cycles++;
      llr_waiting = 1;
      llr_held = llr_data;
      llr_held_last = llr_last;
      return;
    end

    // transferred
    batch_alive[slot] = batch_alive[slot] & matching;
    checked_beats++;
    if (pass_first_beat[slot][check_pass] < 0) pass_first_beat[slot][check_pass] = cycle;
    if (check_beat == 0) begin
      decoder_half = llr_data;
      check_beat = 1;
      return;
    end
    if (cycle - zero_cycle[slot][check_pass][check_element] > latency_max) begin
      latency_max = cycle - zero_cycle[slot][check_pass][check_element];
    end
    if (check_pass + 1 < batch_passes[slot]) decode_row(slot, {llr_data, decoder_half});
    expected_ready = 0;
    check_beat = 0;
    check_element++;
    if (check_element < batch_length[slot]) return;
    end_of_pass(slot);
  endfunction

  function automatic void end_of_pass(input int slot);
    int window;
    int layers;
    int due;
    window = cycle - pass_first_beat[slot][check_pass] + 1;
    total_elements += batch_length[slot];
    total_window += window;
    layers = int'(batch_config[slot][0].layers);
    if (check_rates && pass_gapless[slot][check_pass] && batch_length[slot] > 1) begin
      rate_elements[layers] += batch_length[slot];
      rate_window[layers] += window;
      if (window != 2 * batch_length[slot]) begin
        fail($sformatf("pass %0d of batch %0d took %0d cycles for %0d REs with gapless streams", check_pass + 1, check_batch, window, batch_length[slot]));
      end
    end
    if (decoder_mode == DECODER_AFTER_PASS && check_pass + 1 < batch_passes[slot]) begin
      due = cycle + turnaround;
      foreach (decoder_rows[row]) begin
        if (apriori_jitter && batch_length[slot] < 64) begin
          due += random_range(random_decoder, 0, 3);
          pass_gapless[slot][check_pass + 1] = 0;
        end
        push_apriori_row(decoder_rows[row], due);
      end
      decoder_rows.delete();
    end
    check_element = 0;
    check_pass++;
    if (check_pass < batch_passes[slot]) return;
    if (check_batch == figure_batch) batch_cycles_figure = cycle - batch_start_cycle[slot] + 1;
    if (batch_resolves[slot]) begin
      $display("batch %0d ran with %s", check_batch, describe(batch_config[slot][batch_alive[slot][0] ? 0 : 1]));
    end
    if (batch_resolves[slot] && !commit_in_flight) begin
      core_config = batch_config[slot][batch_alive[slot][0] ? 0 : 1];
      core_configured = 1;
      core_ambiguous = 0;
    end
    check_pass = 0;
    check_batch++;
  endfunction

  // decoder model
  function automatic void decode_row(input int slot, input logic [191:0] extrinsic);
    logic [191:0] row;
    int used;
    int layers;
    used = int'(batch_config[slot][0].layers) * bits_per_symbol(int'(batch_config[slot][0].modulation));
    layers = int'(batch_config[slot][0].layers);
    pass_gapless[slot][check_pass + 1] = (decoder_mode == DECODER_AFTER_PASS) && apriori_gap_percent == 0 && apriori_burst_limit == 0;
    if (decoder_mode == DECODER_EAGER) return;
    row = derive_apriori(random_decoder, extrinsic, layers, used, quiet_percent);
    if (decoder_mode == DECODER_AFTER_PASS) begin
      decoder_rows.push_back(row);
    end else begin
      push_apriori_row(row, cycle + random_range(random_decoder, 1, turnaround));
    end
  endfunction

  task automatic drive_input();
    bit allowed;
    if (!rst_n) begin
      source_element = 0;
      source_beat = 0;
      source_generated = 0;
      return;
    end
    if (in_valid && in_ready && !stale_input) begin
      if (source_beat == 0) begin
        source_beat = 1;
      end else begin
        source_beat = 0;
        source_generated = 0;
        source_element++;
        if (plans.size() > 0 && source_element == int'(plans[0].setting.length)) begin
          void'(plans.pop_front());
          source_element = 0;
        end
      end
    end
    if (stale_input) begin
      if (in_valid && in_ready && rst_n && !core_window) return;
      if (release_stale) begin
        stale_input = 0;
        in_valid <= 1'b0;
      end
      return;
    end
    if (in_valid && !in_ready) return;
    allowed = plans.size() > 0;
    if (allowed && source_element == 0 && source_beat == 0 && !plans[0].force_start) begin
      allowed = !commit_in_flight && !core_ambiguous && !core_uncertain && core_configured && core_config == plans[0].setting;
    end
    if (allowed && source_beat == 1 && source_element == int'(plans[0].setting.length) - 1 && plans[0].pause_epoch >= 0) begin
      allowed = commit_epoch >= plans[0].pause_epoch;
    end
    if (allowed && input_gap_percent > 0 && random_range(random_input, 0, 99) < input_gap_percent) begin
      allowed = 0;
    end
    if (!allowed) begin
      in_valid <= 1'b0;
      return;
    end
    if (!source_generated) begin
      make_element(random_input, int'(plans[0].setting.layers), int'(plans[0].setting.modulation), plans[0].setting.passes > 1, quiet_percent, edge_percent, edge_count,
                   source_first, source_second);
      source_generated = 1;
    end
    in_valid <= 1'b1;
    in_data <= (source_beat == 0) ? source_first : source_second;
  endtask

  task automatic drive_apriori();
    bit allowed;
    if (!rst_n) return;
    if (apr_valid && apr_ready && !stale_apriori) begin
      void'(apriori_queue.pop_front());
    end
    if (stale_apriori) begin
      if (release_stale) begin
        stale_apriori = 0;
        apr_valid <= 1'b0;
      end
      return;
    end
    if (apr_valid && !apr_ready) return;
    allowed = apriori_queue.size() > 0 && apriori_queue[0].not_before <= cycle + 1;
    if (allowed && apriori_gap_percent > 0 && random_range(random_rows, 0, 99) < apriori_gap_percent) begin
      allowed = 0;
    end
    if (allowed && apriori_burst_limit > 0) begin
      if (apriori_gap_left > 0) begin
        apriori_gap_left--;
        allowed = 0;
      end else if (apriori_burst_left == 0) begin
        apriori_burst_left = random_range(random_rows, 1, apriori_burst_limit);
      end
    end
    if (!allowed) begin
      apr_valid <= 1'b0;
      return;
    end
    if (apriori_burst_limit > 0) begin
      apriori_burst_left--;
      if (apriori_burst_left == 0) apriori_gap_left = random_range(random_rows, 1, 3 * apriori_burst_limit);
    end
    apr_valid <= 1'b1;
    apr_data <= apriori_queue[0].data;
  endtask

  task automatic drive_ready();
    if (!back_pressure) begin
      llr_ready <= 1'b1;
    end else if (cycle % 256 < 24 && (cycle / 256) % 3 == 1) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= random_range(random_ready, 0, 99) < llr_ready_percent;
    end
    if (back_pressure && cycle % 128 == 0) begin
      llr_ready_percent = random_range(random_ready, 10, 100);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fail("watchdog: the run did not finish in time");
    if (!rst_n) begin
      core_reset_count++;
      core_since_release = 0;
      if (core_reset_count == 1) flush_core();
    end else begin
      core_reset_count = 0;
      commit_in_reset = 0;
      if (core_since_release < 1000) core_since_release++;
    end
    if (ready_watch) check_ready_edge();
    core_window = !rst_n && core_reset_count <= CORE_RESET_CYCLES;
    core_held = !rst_n && core_reset_count > CORE_RESET_CYCLES;
    stalled = port_beats_before >= 2;
    if (!stalled) advance++;
    check_rules();
    predict_reads();
    monitor_input();
    monitor_apriori();
    check_llr();
    update_port();
    drive_input();
    drive_apriori();
    drive_ready();
  end

  // register model
  function automatic void bus_complete(input bus_item_t item, input int response, input logic [31:0] data, input int waits);
    int expected;
    int expected_waits;
    int finish_edge;
    string access;
    bit pending_sure;
    logic [31:0] mask;
    logic [31:0] value;
    bus_response[item.tag] = response;
    bus_read[item.tag] = data;
    if (response == RESPONSE_ABORTED) return;
    access = item.write ? "write" : "read";
    if (!item.select || item.trans == 2'b00 || item.trans == 2'b01) begin
      if (item.select && (response != RESPONSE_OKAY || waits != 0)) begin
        fail($sformatf("an IDLE or BUSY transfer at 0x%03h got %s after %0d wait states", item.address, response ? "ERROR" : "OKAY", waits));
      end
      return;
    end
    expected = RESPONSE_OKAY;
    mask = '0;
    value = '0;
    pending_sure = commit_in_flight && (fabric_cycle <= pending_sure_until || commit_in_reset);
    if (item.size != 3'b010 || item.address[1:0] != 2'b00) begin
      expected = RESPONSE_ERROR;
    end else begin
      case (item.address)
        ADDRESS_ID: begin
          if (item.write) expected = RESPONSE_ERROR;
          mask = '1;
          value = ID_VALUE;
        end
        ADDRESS_CTRL: begin
          mask = '1;
          value = shadow_control;
        end
        ADDRESS_CONFIG: begin
          if (item.write && (item.data[5:4] == 2'd3 || item.data[9:8] == 2'd0)) expected = RESPONSE_ERROR;
          mask = '1;
          value = shadow_config;
        end
        ADDRESS_COMMIT: begin
          if (item.write && item.data[0]) begin
            if (pending_sure) expected = RESPONSE_ERROR;
            else if (commit_in_flight) expected = RESPONSE_ANY;
          end
          mask = '1;
          value = '0;
        end
        ADDRESS_STATUS: begin
          if (item.write) expected = RESPONSE_ERROR;
          mask = item.check_mask;
          value = item.check_value;
          if (!commit_in_flight || pending_sure) begin
            mask[STATUS_PENDING] = 1'b1;
            value[STATUS_PENDING] = commit_in_flight;
          end
          if (item.reset_edge == 1) begin
            mask[STATUS_CORE_RESET:STATUS_CONFIGURED] = '1;
            value[STATUS_CORE_RESET:STATUS_CONFIGURED] = '0;
          end
        end
        default: expected = RESPONSE_ERROR;
      endcase
    end

    // the register file enters reset in the second cycle of an ERROR response and ends it as OKAY
    if (item.reset_edge == 1) begin
      if (response != RESPONSE_OKAY || waits < 1 || waits > 2 || (expected != RESPONSE_ANY && (waits == 2) != (expected == RESPONSE_ERROR))) begin
        fail($sformatf("%s of 0x%08h at 0x%03h, address phase at the first hclk edge after hresetn fell, got %s after %0d wait states, expected %s",
                       access, item.data, item.address, response ? "ERROR" : "OKAY", waits,
                       (expected == RESPONSE_ERROR) ? "OKAY after 2" : (expected == RESPONSE_OKAY) ? "OKAY after 1" : "OKAY after 1 or 2"));
      end
      if (waits == 2) return;
    end else if (expected != RESPONSE_ANY && response != expected) begin
      fail($sformatf("%s of 0x%08h at 0x%03h (size %0d) got %s, expected %s", item.write ? "write" : "read", item.data, item.address, item.size,
                     response ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
    end

    // an address phase taken while the register file is in reset waits until it leaves reset
    if (item.reset_edge >= 2) begin
      finish_edge = RELEASE_EDGES + 2 + ((response == RESPONSE_ERROR) ? 1 : 0);
      if (fabric_since_release != finish_edge) begin
        fail($sformatf("%s at 0x%03h, address phase at hclk edge %0d after hresetn fell, completed %0d edges after hresetn rose, expected %0d",
                       access, item.address, item.reset_edge, fabric_since_release, finish_edge));
      end
    end else if (item.reset_edge == 0) begin
      expected_waits = (item.phase_edge > RELEASE_EDGES) ? 1 : RELEASE_EDGES + 1 - item.phase_edge;
      if (response == RESPONSE_ERROR) expected_waits++;
      if (waits != expected_waits) begin
        fail($sformatf("%s at 0x%03h, address phase %0d hclk edges after hresetn rose, got %0d wait states, expected %0d", item.write ? "write" : "read",
                       item.address, item.phase_edge, waits, expected_waits));
      end
    end
    if (response != RESPONSE_OKAY) return;
    if (!item.write && (data & mask) != (value & mask)) begin
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", item.address, data, value, mask));
    end
    if (item.write) begin
      case (item.address)
        ADDRESS_CTRL: shadow_control = item.data & 32'h1;
        ADDRESS_CONFIG: shadow_config = item.data & CONFIG_MASK;
        ADDRESS_COMMIT: begin
          if (item.data[0]) begin
            if (commit_in_flight) complete_commit();
            commit_value = decode_config(shadow_control, shadow_config);
            commit_in_flight = 1;
            commit_in_reset = !rst_n;
            pending_sure_until = fabric_cycle + 2;
          end
        end
        default: ;
      endcase
    end else if (item.address == ADDRESS_STATUS && commit_in_flight && !data[STATUS_PENDING]) begin
      complete_commit();
    end
  endfunction

  // the master abandons its transfers. The block still performs one whose address phase came before
  // the second edge of the reset, and a write there takes hwdata as the reset master leaves it (zero).
  task automatic master_reset();
    if (data_busy && data_ours && data_item.reset_edge <= 1 && data_item.write && data_item.address == ADDRESS_COMMIT && data_item.data[0] && !commit_in_flight) begin
      commit_value = decode_config(shadow_control, shadow_config);
      commit_in_flight = 1;
    end
    if (data_busy && data_ours && data_item.reset_edge >= 2) stray_edge = fabric_cycle + 1;
    if (address_busy && address_item.select && address_item.trans[1] && hready && fabric_reset_count >= 2) stray_edge = fabric_cycle + 1;
    if (data_busy) bus_complete(data_item, RESPONSE_ABORTED, '0, 0);
    if (address_busy) bus_complete(address_item, RESPONSE_ABORTED, '0, 0);
    data_busy = 0;
    address_busy = 0;
    data_ours <= 1'b0;
    other_ready <= 1'b1;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= '0;
    idle_run = 0;
  endtask

  // the register file is cleared at the third edge, and a commit started before it may still reach the core
  function automatic void clear_registers();
    shadow_control = '0;
    shadow_config = CONFIG_RESET;
    if (commit_in_flight) begin
      core_alternative = commit_value;
      if (core_configured) core_ambiguous = 1;
      else core_uncertain = 1;
      commit_in_flight = 0;
    end
  endfunction

  // the address settles only in the second half of the cycle, which AHB allows
  task automatic drive_address(input bus_item_t item);
    logic [63:0] noise;
    noise = next_random(random_bus);
    hsel <= item.select;
    htrans <= item.trans;
    haddr <= noise[11:0];
    hwrite <= noise[12];
    hsize <= noise[15:13];
    address_late = item;
    address_settle = 1;
  endtask

  always @(negedge hclk) begin
    if (address_settle) begin
      haddr <= address_late.address;
      hwrite <= address_late.write;
      hsize <= address_late.size;
      address_settle = 0;
    end
  end

  task automatic bus_step();
    if (!hresetn) begin
      fabric_reset_count++;
      fabric_since_release = 0;
      if (fabric_reset_count == master_lag) master_reset();
    end else begin
      fabric_reset_count = 0;
      if (fabric_since_release < 1000) fabric_since_release++;
    end
    fabric_window = !hresetn && fabric_reset_count <= FABRIC_RESET_CYCLES;
    if (hresetn || armed || master_lag == 0 || fabric_reset_count < master_lag) bus_cycle();
    if (!hresetn && fabric_reset_count == FABRIC_RESET_CYCLES) clear_registers();
  endtask

  task automatic bus_cycle();
    int response;
    bus_item_t idle;
    logic [63:0] noise;

    // response rules
    if (data_busy && data_ours && !hreadyout) wait_count++;
    if (!fabric_window) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp is unknown");
      if (!(data_busy && data_ours)) begin
        if ((!hreadyout && fabric_cycle != stray_edge) || hresp) fail($sformatf("hreadyout %0d and hresp %0d outside a data phase of the block", hreadyout, hresp));
      end else if (!hreadyout) begin
        if (error_first && hresp) fail("the first cycle of an ERROR response lasted more than one cycle");
        if (error_first && !hresp) fail("an ERROR response was not completed in the cycle after its first");
        error_first = hresp;
        if (wait_count > WAIT_LIMIT) fail($sformatf("transfer at 0x%03h held for more than %0d wait states", data_item.address, WAIT_LIMIT));
      end else begin
        if (hresp && !error_first) fail("an ERROR response without its first cycle");
        if (!hresp && error_first) fail("an ERROR response completed as OKAY");
      end
    end
    if (!hready) begin
      if (!data_ours) begin
        other_left--;
        if (other_left <= 0) other_ready <= 1'b1;
      end
      return;
    end

    // next phase
    if (data_busy) begin
      if (data_ours) begin
        if (!data_item.write && $isunknown(hrdata)) fail("hrdata is unknown at the end of a read");
        response = hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        bus_complete(data_item, response, hrdata, wait_count);
      end else begin
        bus_complete(data_item, RESPONSE_OKAY, '0, 0);
      end
    end
    data_busy = address_busy;
    data_item = address_item;
    data_item.phase_edge = fabric_since_release;
    data_item.reset_edge = hresetn ? 0 : fabric_reset_count;
    data_ours <= address_busy && address_item.select;
    wait_count = 0;
    error_first = 0;
    noise = next_random(random_bus);
    if (address_busy) begin
      hwdata <= address_item.write ? address_item.data : address_item.data | noise[31:0];
      if (!address_item.select && address_item.trans[1]) begin
        other_left = address_item.other_waits;
        other_ready <= (other_left == 0);
      end
    end
    address_busy = 0;
    if (bus_queue.size() > 0 && bus_queue[0].gap <= idle_run) begin
      address_item = bus_queue.pop_front();
      address_busy = 1;
      idle_run = 0;
      drive_address(address_item);
    end else begin
      idle_run++;
      idle.select = 0;
      idle.trans = 2'b00;
      idle.address = noise[43:32];
      idle.write = 0;
      idle.size = 3'b010;
      drive_address(idle);
    end
    armed = 0;
  endtask

  always @(posedge hclk) begin
    fabric_cycle++;
    bus_step();
  end

  // test helpers
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fabric_clocks(input int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic int queue_transfer(input logic [11:0] address, input bit write, input logic [31:0] data, input int gap = 0,
                                        input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10, input bit select = 1,
                                        input logic [31:0] check_mask = '0, input logic [31:0] check_value = '0, input int other_waits = 0);
    bus_item_t item;
    item.gap = gap;
    item.select = select;
    item.trans = trans;
    item.address = address;
    item.write = write;
    item.size = size;
    item.data = data;
    item.check_mask = check_mask;
    item.check_value = check_value;
    item.other_waits = other_waits;
    item.tag = next_tag++;
    bus_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic wait_transfer(input int tag);
    int limit;
    limit = 0;
    while (!bus_response.exists(tag)) begin
      @(negedge hclk);
      limit++;
      if (limit > 2000) fail("bench: a bus transfer never completed");
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int tag;
    tag = queue_transfer(address, 1, data);
    wait_transfer(tag);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [31:0] check_mask = '0, input logic [31:0] check_value = '0);
    int tag;
    tag = queue_transfer(address, 0, '0, 0, 3'b010, 2'b10, 1, check_mask, check_value);
    wait_transfer(tag);
    data = bus_read[tag];
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    int polls;
    polls = 0;
    while (commit_in_flight) begin
      read_register(ADDRESS_STATUS, status);
      polls++;
      if (polls > 200) fail("PENDING never cleared after a commit");
    end
  endtask

  task automatic program_config(input config_t setting);
    write_register(ADDRESS_CTRL, {31'b0, setting.enable});
    write_register(ADDRESS_CONFIG, config_word(setting));
  endtask

  task automatic commit_config(input config_t setting);
    program_config(setting);
    write_register(ADDRESS_COMMIT, 32'h1);
    wait_commit();
  endtask

  function automatic void plan_batch(input config_t setting, input bit force_start = 0, input int pause_epoch = -1);
    plan_t plan;
    plan.setting = setting;
    plan.force_start = force_start;
    plan.pause_epoch = pause_epoch;
    plans.push_back(plan);
  endfunction

  task automatic wait_started(input int count);
    while (started < count) @(negedge clk);
  endtask

  task automatic wait_checked(input int batch, input int pass, input int element);
    while (check_batch < batch || (check_batch == batch && (check_pass < pass || (check_pass == pass && check_element < element)))) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    while (plans.size() > 0 || check_batch != started || in_valid || llr_waiting) @(negedge clk);
    clocks(LATENCY + 4);
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int length, input real offset = 0.7);
    @(posedge hclk);
    #(offset);
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
  endtask

  // transfers queued between these two calls may start in the first cycle after the release.
  task automatic fabric_reset_begin();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic fabric_reset_end(input bit arm, input real offset);
    armed = arm;
    @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
  endtask

  // both resets fall after time 0, so that every simulator sees the edge that clears the synchronizers at once
  task automatic start_up();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    apr_valid = 1'b0;
    apr_data = '0;
    llr_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    other_ready = 1'b1;
    data_ours = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES + 1) @(posedge hclk);
        #0.9;
        hresetn = 1'b1;
      end
    join
    fabric_clocks(4);
  endtask

  function automatic config_t random_config(input int lengths [$]);
    return make_config(random_range(random_test, 1, 4), random_range(random_test, 0, 2), random_range(random_test, 1, 3),
                       lengths[random_range(random_test, 0, lengths.size() - 1)]);
  endfunction

  // each new configuration is committed while the batch before it runs, and the last beat
  // of a short batch waits for that commit, so that the next batch follows at once.
  task automatic run_sequence(input config_t settings [$]);
    int epoch;
    int first;
    first = started;
    if (!(core_configured && !commit_in_flight && core_config == settings[0])) commit_config(settings[0]);
    epoch = commit_epoch;
    for (int index = 0; index < settings.size(); index++) begin
      if (index + 1 < settings.size() && settings[index + 1] != settings[index] && (settings[index].passes == 1 || settings[index].length < 64)) begin
        epoch++;
        plan_batch(settings[index], 0, epoch);
      end else if (index + 1 < settings.size() && settings[index + 1] != settings[index]) begin
        epoch++;
        plan_batch(settings[index]);
      end else begin
        plan_batch(settings[index]);
      end
    end
    for (int index = 0; index + 1 < settings.size(); index++) begin
      wait_started(first + index + 1);
      if (settings[index + 1] != settings[index]) commit_config(settings[index + 1]);
    end
    wait_idle();
  endtask

  task automatic test_workload();
    config_t setting;
    config_t settings [$];
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 100;
    watchdog_cycles = 9000;
    figure_batch = 1;
    check_rates = 1;
    setting = make_config(4, 2, 3, 256);
    repeat (3) settings.push_back(setting);
    run_sequence(settings);
    if (total_window == 0) fail("no pass was measured");
    $display("FIGURE re_per_kcycle %0d", (1000 * total_elements) / total_window);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE batch_cycles %0d", batch_cycles_figure);
    if (1000 * total_elements > 500 * total_window) fail("re_per_kcycle exceeds 1000 LANES / 4");
  endtask

  task automatic test_config_sweep();
    config_t settings [$];
    config_t choice;
    int index;
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 6;
    check_rates = 1;
    apriori_jitter = 1;
    quiet_percent = 40;
    edge_percent = 20;
    watchdog_cycles = 30000;
    for (int layers = 1; layers <= 4; layers++) begin
      for (int modulation = 0; modulation < 3; modulation++) begin
        for (int passes = 1; passes <= 3; passes++) begin
          settings.push_back(make_config(layers, modulation, passes, ((layers + modulation + passes) % 2 == 0) ? 1 : 3));
        end
      end
    end
    for (int layers = 1; layers <= 4; layers++) begin
      settings.insert(9 * layers - 4, make_config(layers, (layers + 1) % 3, 2, 256));
    end

    // shuffle, neighbours differ
    for (int position = settings.size() - 1; position > 0; position--) begin
      index = random_range(random_test, 0, position);
      choice = settings[index];
      settings[index] = settings[position];
      settings[position] = choice;
    end
    for (int position = 1; position < settings.size(); position++) begin
      if (settings[position] == settings[position - 1] && position + 1 < settings.size()) begin
        choice = settings[position];
        settings[position] = settings[position + 1];
        settings[position + 1] = choice;
      end
    end
    run_sequence(settings);
    $display("configuration changes with REs of the batch before in flight: %0d", changes_in_flight);
    if (changes_in_flight < 20) fail("too few back-to-back configuration changes");
    for (int layers = 1; layers <= 4; layers++) begin
      if (rate_window[layers] == 0) fail($sformatf("no gapless pass was measured for %0d layers", layers));
      $display("RATE layers %0d re_per_kcycle %0d", layers, (1000 * rate_elements[layers]) / rate_window[layers]);
      if (2 * rate_elements[layers] != rate_window[layers]) fail($sformatf("%0d layers do not run at one RE every two cycles", layers));
    end
  endtask

  task automatic test_backpressure(input int mode);
    config_t settings [$];
    int lengths [$] = '{1, 2, 3, 7, 16, 40, 96};
    back_pressure = 1;
    decoder_mode = mode;
    turnaround = 30;
    if (!$value$plusargs("input_gap=%d", input_gap_percent)) input_gap_percent = 20;
    apriori_gap_percent = (mode == DECODER_EAGER) ? 0 : 15;
    apriori_burst_limit = (mode == DECODER_EAGER) ? 12 : 0;
    llr_ready_percent = 50;
    quiet_percent = 25;
    watchdog_cycles = 30000;
    for (int index = 0; index < 10; index++) begin
      settings.push_back(random_config(lengths));
      if (mode == DECODER_EAGER) settings[index].passes = 3;
    end
    settings.push_back(make_config(4, 2, 3, 256));
    run_sequence(settings);
    $display("cycles with an LLR beat held by llr_ready: %0d, pipeline stalls: %0d, a-priori rows taken while the pass before was in flight: %0d", stalled_cycles, pipeline_stalls, rows_ahead);
    if (stalled_cycles < 200 || pipeline_stalls < 100) fail("too little back-pressure");
    if (mode == DECODER_EAGER && rows_ahead < 20) fail("too few a-priori rows returned ahead of the running pass");
  endtask

  // the decoder returns whole passes ahead while llr_ready stays high, so that the
  // overwrite rule is checked cycle by cycle with the a-priori backlog at its largest
  task automatic test_apriori_ahead();
    config_t settings [$];
    decoder_mode = DECODER_EAGER;
    input_gap_percent = 20;
    watchdog_cycles = 30000;
    settings.push_back(make_config(4, 2, 3, 256));
    settings.push_back(make_config(2, 1, 3, 40));
    settings.push_back(make_config(4, 0, 2, 256));
    settings.push_back(make_config(1, 2, 3, 7));
    settings.push_back(make_config(3, 1, 3, 256));
    run_sequence(settings);
    $display("a-priori rows taken while the pass before was in flight: %0d", rows_ahead);
    if (rows_ahead < 200) fail("too few a-priori rows returned ahead of the running pass");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int tags [$];
    config_t first;
    config_t second;
    config_t settings [$];
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 40;
    watchdog_cycles = 20000;

    // reset values
    read_register(ADDRESS_ID, value);
    read_register(ADDRESS_CTRL, value);
    read_register(ADDRESS_CONFIG, value);
    read_register(ADDRESS_COMMIT, value);
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);

    // a read of COMMIT starts no commit, whatever hwdata holds
    wait_transfer(queue_transfer(ADDRESS_COMMIT, 0, 32'hFFFF_FFFF));
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);

    // unlisted bits
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    read_register(ADDRESS_CTRL, value);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    read_register(ADDRESS_CTRL, value);
    write_register(ADDRESS_CONFIG, 32'hFFFF_FEEF);
    read_register(ADDRESS_CONFIG, value);
    for (int field = 0; field < 12; field++) begin
      write_register(ADDRESS_CONFIG, config_word(make_config(field % 4 + 1, field % 3, field % 3 + 1, 1 << (field % 9))) | 32'hFF00_0000);
      read_register(ADDRESS_CONFIG, value);
    end
    write_register(ADDRESS_CONFIG, 32'h0000_0000);
    write_register(ADDRESS_CONFIG, 32'h0000_0130);
    write_register(ADDRESS_CONFIG, 32'h0012_0231);
    read_register(ADDRESS_CONFIG, value);

    // error responses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h0000_0101, 0, 3'(size)));
        tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0, 0, 3'(size)));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      tags.push_back(queue_transfer(ADDRESS_CTRL + 12'(offset), 1, 32'h0000_0101));
      tags.push_back(queue_transfer(ADDRESS_STATUS + 12'(offset), 0, '0));
    end
    foreach (tags[index]) wait_transfer(tags[index]);
    tags.delete();
    tags.push_back(queue_transfer(12'h014, 0, '0));
    tags.push_back(queue_transfer(12'h014, 1, 32'h0000_0101));
    tags.push_back(queue_transfer(12'h800, 0, '0, 1));
    tags.push_back(queue_transfer(12'hFFC, 1, 32'h1, 0, 3'b010, 2'b10, 0, '0, '0, 3));
    tags.push_back(queue_transfer(12'hFFC, 0, '0));
    tags.push_back(queue_transfer(12'h020, 1, 32'h1, 0, 3'b010, 2'b10, 0, '0, '0, 2));
    tags.push_back(queue_transfer(ADDRESS_ID, 1, 32'h0000_0101));
    tags.push_back(queue_transfer(ADDRESS_STATUS, 1, 32'h0000_0101));
    tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, 32'h0000_0233));
    tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, 32'h0000_0021));
    tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
    tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0, 0, 3'b010, 2'b00));
    tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h1, 0, 3'b010, 2'b01));
    tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h0));
    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'hE, 32'h0));
    foreach (tags[index]) wait_transfer(tags[index]);
    tags.delete();

    // commit while pending
    first = make_config(2, 1, 1, 1);
    program_config(first);
    tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h1));
    tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h1));
    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0));
    foreach (tags[index]) wait_transfer(tags[index]);
    tags.delete();
    if (bus_response[next_tag - 2] != RESPONSE_ERROR) fail("COMMIT while PENDING was not refused");
    wait_commit();
    read_register(ADDRESS_STATUS, value, 32'hE, 32'h2);
    settings.push_back(first);
    run_sequence(settings);

    // CONFIG writes after a commit
    second = make_config(4, 2, 1, 1);
    for (int delay = 0; delay < 14; delay++) begin
      program_config(first);
      tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h1));
      tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, config_word(second), delay));
      tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h0));
      foreach (tags[index]) wait_transfer(tags[index]);
      tags.delete();
      wait_commit();
      read_register(ADDRESS_CONFIG, value);
      plan_batch(first);
      wait_idle();
      first.layers = 3'((first.layers % 4) + 1);
      first.modulation = 2'((first.modulation + 1) % 3);
    end

    // commit during a batch
    first = make_config(3, 2, 3, 24);
    second = make_config(1, 0, 2, 5);
    commit_config(first);
    plan_batch(first);
    wait_started(started + 1);
    commit_config(second);
    read_register(ADDRESS_STATUS, value, 32'h6, 32'h6);
    plan_batch(second);
    wait_idle();
    fabric_clocks(8);
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h2);
  endtask

  task automatic test_core_reset();
    config_t setting;
    config_t settings [$];
    logic [31:0] value;
    int tag;
    decoder_mode = DECODER_PER_ELEMENT;
    turnaround = 12;
    watchdog_cycles = 20000;
    hold_over = 1;

    // core reset in mid-traffic
    setting = make_config(2, 1, 3, 24);
    commit_config(setting);
    plan_batch(setting);
    plan_batch(setting);
    wait_checked(started, 1, 6);
    core_reset(CORE_RESET_CYCLES);
    tag = queue_transfer(ADDRESS_STATUS, 0, '0);
    clocks(30);
    release_stale = 1;
    wait_transfer(tag);
    clocks(4);
    read_register(ADDRESS_STATUS, value, 32'hE, 32'h0);
    setting = make_config(3, 2, 2, 9);
    settings.push_back(setting);
    settings.push_back(make_config(1, 0, 1, 3));
    run_sequence(settings);

    // resets at random points
    for (int point = 0; point < 6; point++) begin
      setting = make_config(point % 4 + 1, point % 3, 2 + point % 2, 12);
      commit_config(setting);
      plan_batch(setting);
      plan_batch(setting);
      wait_started(started + 1);
      clocks(random_range(random_test, 0, 60));
      core_reset(CORE_RESET_CYCLES);
      clocks(1);
      release_stale = 1;
      clocks(2);
    end

    // commit while rst_n is low
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clocks(CORE_RESET_CYCLES + 4);
    setting = make_config(4, 0, 2, 6);
    program_config(setting);
    write_register(ADDRESS_COMMIT, 32'h1);
    clocks(30);
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h9);
    write_register(ADDRESS_COMMIT, 32'h1);
    if (bus_response[next_tag - 1] != RESPONSE_ERROR) fail("COMMIT while a commit waits for the core was not refused");
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    release_stale = 1;
    ready_watch = 1;
    wait_commit();
    read_register(ADDRESS_STATUS, value, 32'h2, 32'h2);
    settings.delete();
    settings.push_back(setting);
    run_sequence(settings);

    // core reset after a commit
    for (int delay = 0; delay < 10; delay++) begin
      setting = make_config(delay % 4 + 1, (delay + 1) % 3, 1, 2);
      program_config(setting);
      write_register(ADDRESS_COMMIT, 32'h1);
      clocks(delay);
      core_reset(CORE_RESET_CYCLES);
      wait_commit();
      fabric_clocks(6);
      read_register(ADDRESS_STATUS, value);
      core_uncertain = 0;
      core_configured = value[STATUS_CONFIGURED];
      core_config = setting;
      if (!value[STATUS_CONFIGURED]) begin
        write_register(ADDRESS_COMMIT, 32'h1);
        wait_commit();
      end
      plan_batch(setting);
      wait_idle();
    end
  endtask

  task automatic test_fabric_reset();
    config_t first;
    config_t second;
    config_t setting;
    logic [31:0] value;
    int tag;
    int batch;
    int lags [$];
    int length;
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 20;
    watchdog_cycles = 20000;

    // fabric reset in mid-traffic
    setting = make_config(4, 1, 3, 40);
    commit_config(setting);
    batch = started;
    plan_batch(setting);
    wait_checked(batch, 1, 10);
    fabric_reset_begin();
    tag = queue_transfer(ADDRESS_CONFIG, 0, '0);
    fabric_reset_end(1, 0.9);
    wait_transfer(tag);
    read_register(ADDRESS_CTRL, value);
    read_register(ADDRESS_STATUS, value, 32'h3, 32'h2);
    wait_idle();

    // fabric reset during the handshake
    first = setting;
    first.passes = 1;
    first.length = 2;
    for (int delay = 0; delay < 16; delay++) begin
      second = make_config((delay % 4) + 1, (delay + 2) % 3, 1, 2);
      if (first == second) second.modulation = 2'((second.modulation + 1) % 3);
      commit_config(first);
      program_config(second);
      tag = queue_transfer(ADDRESS_COMMIT, 1, 32'h1);
      while (!(address_busy && address_item.tag == tag)) @(negedge hclk);
      fabric_clocks(delay);
      fabric_reset_begin();
      tag = queue_transfer(ADDRESS_CONFIG, 0, '0);
      fabric_reset_end(1, 0.4);
      wait_transfer(tag);
      fabric_clocks(24);
      read_register(ADDRESS_STATUS, value, 32'h3, 32'h2);
      plan_batch(first, 1);
      wait_idle();
      first = core_config;
    end

    // both resets together
    setting = make_config(2, 2, 2, 30);
    commit_config(setting);
    batch = started;
    plan_batch(setting);
    wait_checked(batch, 0, 8);
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset_pulse(FABRIC_RESET_CYCLES, 1.3);
    join
    read_register(ADDRESS_CONFIG, value);
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
    commit_config(setting);
    plan_batch(setting);
    wait_idle();

    // synchronizers bypassed
    test_mode = 1'b1;
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset_pulse(FABRIC_RESET_CYCLES, 0.9);
    join
    fabric_clocks(4);
    test_mode = 1'b0;
    read_register(ADDRESS_CONFIG, value);
    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
    commit_config(setting);
    plan_batch(setting);
    wait_idle();

    // transfers cut by the fabric reset
    for (int position = 3; position >= -1; position--) begin
      lags = '{position, position + 1, 0};
      if (position <= 0) lags = '{1, 0};
      foreach (lags[index]) begin
        length = (lags[index] > FABRIC_RESET_CYCLES) ? lags[index] : FABRIC_RESET_CYCLES;
        for (int kind = CUT_COMMIT; kind <= CUT_REFUSED; kind++) begin
          cut_transfer(kind, position, lags[index], length + (position + kind + 2) % 2);
        end
      end
    end
  endtask

  // the address phase is sampled at hclk edge `position` of the reset (edge 1 is the first with hresetn low),
  // and the master is reset at edge `lag`, or never for 0
  task automatic cut_transfer(input int kind, input int position, input int lag, input int length);
    config_t setting;
    logic [31:0] value;
    logic [31:0] expected;
    int tag;
    bit taken;
    bit held;
    setting = make_config((position + lag + 4) % 4 + 1, (kind + lag) % 3, 1, 2 + (position + 1) % 3);
    taken = position <= 0 || (position == 1 && lag != 1);
    held = position >= 2 && lag == 0;

    // starting state
    if (kind == CUT_COMMIT) begin
      core_reset(CORE_RESET_CYCLES);
      clocks(8);
      program_config(setting);
    end else if (kind == CUT_STATUS) begin
      commit_config(setting);
    end
    while (bus_queue.size() > 0 || address_busy || data_busy) @(negedge hclk);
    @(negedge hclk);

    master_lag = lag;
    fork
      begin
        repeat (4) @(posedge hclk);
        #0.5;
        hresetn = 1'b0;
        repeat (length) @(posedge hclk);
        #0.9;
        hresetn = 1'b1;
      end
      begin
        repeat (2 + position) @(negedge hclk);
        case (kind)
          CUT_COMMIT: tag = queue_transfer(ADDRESS_COMMIT, 1, 32'h1);
          CUT_CONFIG: tag = queue_transfer(ADDRESS_CONFIG, 1, config_word(setting));
          CUT_STATUS: tag = queue_transfer(ADDRESS_STATUS, 0, '0);
          default: tag = queue_transfer(ADDRESS_CONFIG, 1, config_word(setting) & ~32'h300);
        endcase
      end
    join
    wait_transfer(tag);
    fabric_clocks(RELEASE_EDGES + 4);
    master_lag = 1;

    // outcome
    case (kind)
      CUT_COMMIT: begin
        if (held) wait_commit();
        expected = (taken || held) ? 32'h2 : 32'h0;
        read_register(ADDRESS_STATUS, value, 32'h3, expected);
        if (taken) begin
          core_config = setting;
          core_configured = 1;
          core_uncertain = 0;
          plan_batch(setting);
          wait_idle();
        end
      end
      CUT_CONFIG, CUT_REFUSED: begin
        read_register(ADDRESS_CONFIG, value);
        expected = (held && kind == CUT_CONFIG) ? config_word(setting) : CONFIG_RESET;
        if (value != expected) begin
          fail($sformatf("CONFIG reads 0x%08h after a write cut at hclk edge %0d of the fabric reset (master reset at edge %0d), expected 0x%08h",
                         value, position, lag, expected));
        end
      end
      default: ;
    endcase
  endtask

  task automatic test_reset_access();
    config_t setting;
    int tags [$];
    real offsets [3] = '{0.3, 1.1, 1.7};
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 10;
    watchdog_cycles = 8000;
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      for (int phase = 0; phase < 3; phase++) begin
        setting = make_config(edge_index % 4 + 1, phase, phase + 1, 17 * edge_index + phase + 1);

        // write first
        fabric_reset_begin();
        if (phase == 2) tags.push_back(queue_transfer(12'h900, 1, '0, (edge_index > 0) ? edge_index - 1 : 0, 3'b010, 2'b10, 0, '0, '0, 2));
        tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, config_word(setting), (phase < 2 && edge_index > 0) ? edge_index - 1 : 0));
        tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
        tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h1));
        tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0));
        fabric_reset_end(edge_index == 0, offsets[phase]);
        foreach (tags[index]) wait_transfer(tags[index]);
        tags.delete();

        // read first
        fabric_reset_begin();
        tags.push_back(queue_transfer((phase == 0) ? ADDRESS_ID : ADDRESS_CONFIG, 0, '0, (edge_index > 0) ? edge_index - 1 : 0));
        tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0));
        fabric_reset_end(edge_index == 0, offsets[phase]);
        foreach (tags[index]) wait_transfer(tags[index]);
        tags.delete();
      end
    end

    // commit first
    setting = make_config(2, 1, 2, 5);
    fabric_reset_begin();
    tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h1));
    tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, config_word(setting)));
    tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h1));
    fabric_reset_end(1, 0.6);
    foreach (tags[index]) wait_transfer(tags[index]);
    tags.delete();
    wait_commit();
    plan_batch(setting);
    wait_idle();
  endtask

  task automatic test_unexpected_beats();
    config_t setting;
    config_t settings [$];
    apriori_beat_t junk;
    int first;
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 8;
    watchdog_cycles = 12000;

    // no configuration, then ENABLE clear
    setting = make_config(2, 0, 1, 3);
    plan_batch(setting, 1);
    junk.data = {next_random(random_test), next_random(random_test)};
    junk.not_before = 0;
    apriori_queue.push_back(junk);
    apriori_skip = 1;
    clocks(40);
    setting.enable = 0;
    commit_config(setting);
    clocks(40);
    if (started != 0) fail("a batch started with ENABLE clear");

    // held beat opens a batch
    setting.enable = 1;
    commit_config(setting);
    wait_idle();
    if (apriori_queue.size() != 1) fail("the held a-priori beat was taken by a one-pass batch");

    // held a-priori beat
    settings.push_back(make_config(3, 1, 2, 4));
    settings.push_back(make_config(3, 1, 2, 4));
    settings.push_back(make_config(1, 2, 1, 5));
    settings.push_back(make_config(4, 2, 3, 5));
    first = started;
    fork
      run_sequence(settings);
      begin
        wait_started(first + 2);
        while (apriori_active) @(negedge clk);

        // beyond the last pass
        junk.data = {next_random(random_test), next_random(random_test)};
        apriori_queue.push_back(junk);
        junk.data = {next_random(random_test), next_random(random_test)};
        apriori_queue.push_back(junk);
        apriori_skip = 2;
      end
    join
    if (apriori_queue.size() != 0) fail("bench: a-priori beats left over");
  endtask

  // every state variable is set here, because gate-level runs start from random values.
  initial begin
    cycle = 0;
    fabric_cycle = 0;
    back_pressure = 0;
    llr_ready_percent = 100;
    input_gap_percent = 0;
    apriori_gap_percent = 0;
    apriori_burst_limit = 0;
    decoder_mode = DECODER_AFTER_PASS;
    turnaround = 1;
    watchdog_cycles = 50000;
    hold_over = 0;
    check_rates = 0;
    apriori_jitter = 0;
    quiet_percent = 0;
    edge_percent = 0;
    edge_count = 0;
    core_config = '0;
    core_configured = 0;
    core_alternative = '0;
    core_ambiguous = 0;
    core_uncertain = 0;
    commit_value = '0;
    commit_in_flight = 0;
    commit_in_reset = 0;
    commit_epoch = 0;
    pending_sure_until = 0;
    shadow_control = '0;
    shadow_config = CONFIG_RESET;
    core_reset_count = 0;
    core_since_release = 0;
    ready_watch = 0;
    core_window = 1;
    core_held = 0;
    fabric_reset_count = 0;
    fabric_since_release = 0;
    fabric_window = 1;
    started = 0;
    input_open = 0;
    input_batch = 0;
    input_element = 0;
    input_beat = 0;
    input_first_cycle = 0;
    input_closed = 0;
    apriori_active = 0;
    apriori_batch = 0;
    apriori_pass = 0;
    apriori_element = 0;
    apriori_beat = 0;
    reading_active = 0;
    reading_batch = 0;
    read_pass = 0;
    read_element = 0;
    last_read = 0;
    check_batch = 0;
    check_pass = 0;
    check_element = 0;
    check_beat = 0;
    expected_ready = 0;
    llr_waiting = 0;
    checked_beats = 0;
    changes_in_flight = 0;
    rows_ahead = 0;
    stalled_cycles = 0;
    port_beats = 0;
    port_beats_before = 0;
    stalled = 0;
    advance = 0;
    last_unstalled = 0;
    apr_ready_expected = 0;
    pipeline_stalls = 0;
    total_elements = 0;
    total_window = 0;
    latency_max = 0;
    batch_cycles_figure = 0;
    figure_batch = -1;
    for (int layers = 0; layers < 5; layers++) begin
      rate_elements[layers] = 0;
      rate_window[layers] = 0;
    end
    source_element = 0;
    source_beat = 0;
    source_generated = 0;
    stale_input = 0;
    release_stale = 0;
    apriori_skip = 0;
    apriori_burst_left = 0;
    apriori_gap_left = 0;
    stale_apriori = 0;
    address_busy = 0;
    address_settle = 0;
    data_busy = 0;
    other_left = 0;
    idle_run = 0;
    armed = 0;
    wait_count = 0;
    error_first = 0;
    next_tag = 0;
    master_lag = 1;
    stray_edge = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_input = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    random_rows = 64'hBF58_476D_1CE4_E5B9 ^ 64'(seed);
    random_ready = 64'h94D0_49BB_1331_11EB ^ 64'(seed);
    random_decoder = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    random_bus = 64'hD6E8_FEB8_6659_FD93 ^ 64'(seed);
    random_test = 64'hA076_1D64_78BD_642F ^ 64'(seed);
    start_up();
    case (test_name)
      "workload": test_workload();
      "config_sweep": test_config_sweep();
      "llr_backpressure": test_backpressure(DECODER_PER_ELEMENT);
      "apriori_early": test_backpressure(DECODER_EAGER);
      "apriori_ahead": test_apriori_ahead();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_access": test_reset_access();
      "unexpected_beats": test_unexpected_beats();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    if (checked_beats == 0) fail("no LLR beat was checked");
    if (1000 * total_elements > 500 * total_window) fail("more than 500 REs per 1000 cycles at the east port");
    $display("checked %0d LLR beats in %0d batches over %0d cycles", checked_beats, started, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
