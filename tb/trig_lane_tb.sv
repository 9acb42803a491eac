`timescale 1ns/1ps
// Directed testbench of one trig_lane at its own ports, mainly its blanking (+scenario=NAME[,NAME])
module trig_lane_tb;

  localparam int LATENESS = 0;
  localparam int MATCHER_LAG = 11;
  localparam int OUTPUT_LAG = 6;
  localparam int BLANK_CYCLES = 48;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int MESSAGE_LIMIT = 40;
  localparam int SAMPLE_TIME_START = 150;

  // Lane registers
  localparam logic [2:0] THRESHOLD = 3'd0;
  localparam logic [2:0] WRITE_WINDOW = 3'd3;
  localparam logic [2:0] READ_WINDOW = 3'd4;
  localparam logic [2:0] PREAMBLE = 3'd5;
  localparam logic [2:0] LANE_CONTROL = 3'd6;
  localparam logic [2:0] CK_PERIOD = 3'd7;

  // A BL16 READ that starts with its command's clock, one every 8 clocks
  localparam logic [31:0] READ_BL16 = 32'h0000_0019;
  localparam int READ_SPACING = 8;

  typedef struct {
    int first;
    int last;
  } range_t;

  typedef struct {
    int   sample_time;
    logic value;
  } enable_write_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] smp_strobe_i;
  logic [143:0] smp_data_i;
  logic         smp_valid_i;
  logic [7:0]   smp_time_i;
  logic [7:0]   dsc_time_i;
  logic [31:0]  dsc_desc_i;
  logic         dsc_blank_i;
  logic         cfg_write_i;
  logic [2:0]   cfg_address_i;
  logic [23:0]  cfg_data_i;
  logic         vio_record_o;
  logic         vio_blank_o;
  logic         vio_valid_o;
  logic         vio_unresolved_o;
  logic [1:0]   vio_checked_o;
  logic [1:0]   vio_edges_o;
  logic         vio_write_o;
  logic [9:0]   vio_offset_o;
  logic [9:0]   vio_edge_o;
  logic [8:0]   vio_lines_o;
  logic         vio_lines_known_o;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  trig_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_strobe_i      (smp_strobe_i),
    .smp_data_i        (smp_data_i),
    .smp_valid_i       (smp_valid_i),
    .smp_time_i        (smp_time_i),
    .dsc_time_i        (dsc_time_i),
    .dsc_desc_i        (dsc_desc_i),
    .dsc_blank_i       (dsc_blank_i),
    .cfg_write_i       (cfg_write_i),
    .cfg_address_i     (cfg_address_i),
    .cfg_data_i        (cfg_data_i),
    .vio_record_o      (vio_record_o),
    .vio_blank_o       (vio_blank_o),
    .vio_valid_o       (vio_valid_o),
    .vio_unresolved_o  (vio_unresolved_o),
    .vio_checked_o     (vio_checked_o),
    .vio_edges_o       (vio_edges_o),
    .vio_write_o       (vio_write_o),
    .vio_offset_o      (vio_offset_o),
    .vio_edge_o        (vio_edge_o),
    .vio_lines_o       (vio_lines_o),
    .vio_lines_known_o (vio_lines_known_o),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench state
  real   period_ns;
  string scenario;
  int    cycle;
  int    errors;
  int    checked_cycles;
  int    blank_cycles;
  int    record_cycles;

  // What the contract derives the outputs from
  logic          in_reset;
  int            release_cycle;
  logic          enable_shadow;
  int            enable_set[$];
  enable_write_t enable_writes[$];
  range_t        ranges[$];

  // Requests for the next cycle
  logic       request_reset;
  logic       request_blank;
  logic       request_write;
  logic [2:0] request_address;
  logic [23:0] request_data;

  // Mismatch runs, printed once each
  logic  blank_wrong;
  int    blank_wrong_from;
  logic  blank_wrong_value;
  logic  record_wrong;
  int    record_wrong_from;
  logic  record_wrong_value;

  initial begin
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin : watchdog
    int count;
    count = 0;
    forever begin
      @(posedge clk);
      count++;
      if (count > WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: no verdict after %0d cycles", count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR %s", message);
    if (errors == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
  endfunction

  // Times of the timing contract, unwrapped
  function automatic int sample_time(input int n);
    return SAMPLE_TIME_START + n;
  endfunction

  function automatic int matcher_time(input int n);
    return sample_time(n) - MATCHER_LAG - LATENESS;
  endfunction

  function automatic int output_record(input int n);
    return matcher_time(n) - OUTPUT_LAG;
  endfunction

  // Stimulus of the word of one sample time: a strobe toggling every 88 fine
  // units between levels beyond both thresholds, and DQ0 changing at every
  // sample
  function automatic logic [127:0] strobe_word(input int time_value);
    logic [127:0] word;
    longint fine;
    for (int j = 0; j < 16; j++) begin
      fine = 256 * longint'(time_value) + 16 * j;
      word[8*j +: 8] = ((fine / 88) % 2 == 1) ? 8'd216 : 8'd40;
    end
    return word;
  endfunction

  function automatic logic [143:0] data_word();
    logic [143:0] word;
    word = '0;
    word[15:0] = 16'h5555;
    return word;
  endfunction

  function automatic logic [31:0] descriptor_record(input int command_clock);
    return (command_clock % READ_SPACING == 0) ? READ_BL16 : 32'd0;
  endfunction

  // Expected outputs
  function automatic logic expected_blank(input int n);
    int record;
    if (in_reset)
      return 1'b1;
    if (n - release_cycle < BLANK_CYCLES)
      return 1'b1;
    foreach (enable_set[i])
      if (n > enable_set[i] && n <= enable_set[i] + BLANK_CYCLES)
        return 1'b1;
    record = output_record(n);
    foreach (ranges[i])
      if (record >= ranges[i].first && record <= ranges[i].last)
        return 1'b1;
    return 1'b0;
  endfunction

  // The enable that governs the outputs of cycle n: 0 or 1, or -1 where a
  // register write lets the record take either value
  function automatic int expected_enable(input int n);
    int record;
    int value;
    record = output_record(n);
    value = 0;
    foreach (enable_writes[i]) begin
      if (record > enable_writes[i].sample_time + 22)
        value = int'(enable_writes[i].value);
      else if (record >= enable_writes[i].sample_time - 34)
        return -1;
    end
    return value;
  endfunction

  function automatic string describe_run(input string name, input int first_cycle, input int last_cycle,
                                         input logic value);
    return $sformatf("%s, cycles %0d to %0d, outputs of records %0d to %0d: %s %b, expected %b", scenario, first_cycle,
                     last_cycle, output_record(first_cycle), output_record(last_cycle), name, value, !value);
  endfunction

  // A run of cycles in which an output differs from its expectation gives one message
  task automatic track(input string name, input logic bad, input logic value, inout logic wrong, inout int from,
                       inout logic wrong_value);
    if (wrong && (!bad || value != wrong_value))
      fail(describe_run(name, from, cycle - 1, wrong_value));
    if (bad && (!wrong || value != wrong_value)) begin
      from = cycle;
      wrong_value = value;
    end
    wrong = bad;
  endtask

  // Checks of one cycle, on the outputs that the edge starting it has set
  task automatic check_outputs();
    logic want_blank;
    int   want_enable;

    checked_cycles++;
    if (vio_blank_o)
      blank_cycles++;
    if (vio_record_o)
      record_cycles++;

    want_blank = expected_blank(cycle);
    track("vio_blank_o", vio_blank_o != want_blank, vio_blank_o, blank_wrong, blank_wrong_from, blank_wrong_value);

    // A record is reported exactly when the lane is enabled and not blanking
    want_enable = expected_enable(cycle);
    track("vio_record_o", !in_reset && want_enable >= 0 && vio_record_o != (want_enable == 1 && !want_blank),
          vio_record_o, record_wrong, record_wrong_from, record_wrong_value);

    if (vio_record_o && vio_blank_o)
      fail($sformatf("%s cycle %0d: vio_record_o and vio_blank_o both high", scenario, cycle));
    if (!vio_record_o && {vio_valid_o, vio_unresolved_o, vio_checked_o, vio_edges_o, vio_write_o, vio_offset_o,
                          vio_edge_o, vio_lines_o, vio_lines_known_o} != '0)
      fail($sformatf("%s cycle %0d: vio_ outputs not zero without vio_record_o", scenario, cycle));

    // Every owned edge has a data transition inside its window
    if (vio_record_o && (!vio_valid_o || vio_checked_o == 2'd0))
      fail($sformatf("%s cycle %0d: record %0d reported with %0d edges checked and vio_valid_o %b", scenario, cycle,
                     output_record(cycle), vio_checked_o, vio_valid_o));
  endtask

  // One cycle. Its outputs are checked and its inputs driven at the falling
  // edge in its middle, away from the edges of the lane's gated clocks.
  task automatic next_cycle();
    int s;
    @(posedge clk);
    cycle++;
    @(negedge clk);
    check_outputs();
    s = sample_time(cycle);

    smp_time_i = 8'(s);
    smp_valid_i = 1'b1;
    smp_strobe_i = strobe_word(s);
    smp_data_i = data_word();
    dsc_time_i = 8'(matcher_time(cycle));
    dsc_desc_i = descriptor_record(matcher_time(cycle));

    if (request_reset != in_reset) begin
      rst_n = !request_reset;
      in_reset = request_reset;
      if (request_reset) begin
        enable_shadow = 1'b0;
        enable_set.delete();
        enable_writes.delete();
        ranges.delete();
      end else begin
        release_cycle = cycle;
      end
    end

    dsc_blank_i = request_blank;
    if (request_blank) begin
      if (ranges.size() > 0 && ranges[$].last >= output_record(cycle)) begin
        if (sample_time(cycle) + 15 > ranges[$].last)
          ranges[$].last = sample_time(cycle) + 15;
        $display("cycle %0d: dsc_blank_i extends the range to records %0d to %0d", cycle, ranges[$].first,
                 ranges[$].last);
      end else begin
        range_t range;
        range.first = matcher_time(cycle) - 2;
        range.last = sample_time(cycle) + 15;
        ranges.push_back(range);
        $display("cycle %0d: dsc_blank_i blanks records %0d to %0d, the outputs of cycle %0d on (now record %0d)", cycle,
                 range.first, range.last, cycle + range.first - output_record(cycle), output_record(cycle));
      end
    end

    cfg_write_i = request_write;
    cfg_address_i = request_address;
    cfg_data_i = request_data;
    if (request_write && request_address == LANE_CONTROL) begin
      enable_write_t write;
      write.sample_time = sample_time(cycle);
      write.value = request_data[0];
      enable_writes.push_back(write);
      if (request_data[0] && !enable_shadow)
        enable_set.push_back(cycle + 1);
      enable_shadow = request_data[0];
      $display("cycle %0d: LANE_CONTROL = %0d", cycle, request_data[0]);
    end

    request_blank = 1'b0;
    request_write = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic advance_to(input int target);
    while (cycle < target)
      next_cycle();
  endtask

  task automatic write_register(input logic [2:0] address, input logic [23:0] data);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    next_cycle();
  endtask

  task automatic blank_pulse();
    request_blank = 1'b1;
    next_cycle();
  endtask

  // Reset for a number of cycles, in traffic
  task automatic reset_lane(input int length);
    request_reset = 1'b1;
    idle(length);
    request_reset = 1'b0;
    next_cycle();
    $display("cycle %0d: reset released after %0d cycles", cycle, length);
  endtask

  task automatic configure();
    write_register(THRESHOLD, 24'h005AAA);
    write_register(WRITE_WINDOW, 24'h003C3C);
    write_register(READ_WINDOW, 24'h003C3C);
    write_register(PREAMBLE, 24'd0);
    write_register(CK_PERIOD, 24'd1023);
  endtask

  // The lane's clock stops after a disable. A pulse 250 cycles later must
  // blank only the outputs of its own range, although the lane's pipeline
  // still holds the record from before the stop, and the lane is enabled
  // again 60 cycles after the pulse.
  task automatic stopped_clock();
    int start;
    scenario = "stopped_clock";
    start = cycle;
    $display("scenario %s from cycle %0d", scenario, start);
    reset_lane(3);
    configure();
    write_register(LANE_CONTROL, 24'd1);

    advance_to(start + 150);
    blank_pulse();
    advance_to(start + 250);
    blank_pulse();
    idle(2);
    blank_pulse();
    idle(3);
    blank_pulse();

    advance_to(start + 350);
    write_register(LANE_CONTROL, 24'd0);
    advance_to(start + 600);
    blank_pulse();
    advance_to(start + 660);
    write_register(LANE_CONTROL, 24'd1);

    advance_to(start + 800);
    blank_pulse();
    advance_to(start + 900);
    reset_lane(3);
    idle(80);
  endtask

  // Pulses five cycles apart keep one range open for 134 records. After it
  // ends the lane blanks nothing, and a later pulse blanks its own range
  // alone.
  task automatic long_range();
    int start;
    scenario = "long_range";
    start = cycle;
    $display("scenario %s from cycle %0d", scenario, start);
    reset_lane(3);
    configure();
    write_register(LANE_CONTROL, 24'd1);

    advance_to(start + 150);
    for (int pulse = 0; pulse < 22; pulse++) begin
      blank_pulse();
      idle(4);
    end

    advance_to(start + 600);
    blank_pulse();
    advance_to(start + 700);
    blank_pulse();
    idle(1);
    blank_pulse();
    advance_to(start + 1000);
  endtask

  initial begin : main
    string names[$];
    string selection;
    int    from;

    period_ns = 7.27;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      $fatal(1, "bad +period_ns");
    selection = "stopped_clock,long_range";
    void'($value$plusargs("scenario=%s", selection));
    from = 0;
    for (int i = 0; i <= selection.len(); i++)
      if (i == selection.len() || selection[i] == ",") begin
        names.push_back(selection.substr(from, i - 1));
        from = i + 1;
      end

    errors = 0;
    checked_cycles = 0;
    blank_cycles = 0;
    record_cycles = 0;
    cycle = -1;
    scenario = "reset";
    in_reset = 1'b1;
    release_cycle = 0;
    enable_shadow = 1'b0;
    request_reset = 1'b1;
    request_blank = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    blank_wrong = 1'b0;
    record_wrong = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // From power-up the lane is in reset
    rst_n = 1'b0;
    smp_strobe_i = '0;
    smp_data_i = '0;
    smp_valid_i = 1'b0;
    smp_time_i = '0;
    dsc_time_i = '0;
    dsc_desc_i = '0;
    dsc_blank_i = 1'b0;
    cfg_write_i = 1'b0;
    cfg_address_i = '0;
    cfg_data_i = '0;
    idle(4);

    foreach (names[i]) begin
      case (names[i])
        "stopped_clock": stopped_clock();
        "long_range":    long_range();
        default:         $fatal(1, "unknown scenario %s", names[i]);
      endcase
    end
    @(posedge clk);

    // Runs still open at the end
    if (blank_wrong)
      fail(describe_run("vio_blank_o", blank_wrong_from, cycle, blank_wrong_value));
    if (record_wrong)
      fail(describe_run("vio_record_o", record_wrong_from, cycle, record_wrong_value));

    $display("SUMMARY %0d cycles checked, vio_blank_o high in %0d, vio_record_o high in %0d", checked_cycles,
             blank_cycles, record_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
