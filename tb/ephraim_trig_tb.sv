`timescale 1ns/1ps
// Self-checking top-level testbench of ephraim_trig, driven by tests/cases/NAME (or a comma-separated list)
module ephraim_trig_tb;

  localparam int MAX_LINES = 8192;
  localparam int LINE_BITS = 1288;
  localparam int TAIL_CYCLES = 64;
  localparam int WATCHDOG_MARGIN = 200;
  localparam int STREAMS = 5;
  localparam int TOP_STREAM = 4;
  localparam int MESSAGE_LIMIT = 30;
  localparam int LOOKAHEAD = 64;
  localparam int SATURATED_LOSS = 65535;
  localparam int BLANKING_LOST = 16;

  typedef struct {
    logic [63:0] record;
    logic        required;
    int          line_number;
  } expected_record_t;

  typedef struct {
    int          cycle;
    logic [31:0] time_value;
    int          strobe_clock;
    logic        required;
    int          line_number;
    logic        seen;
  } expected_trigger_t;

  // Outcome of one strobe record near a write, with the old (A) or the new (B) value
  typedef struct {
    int          clock;
    logic        new_value;
    logic        is_trigger;
    int          stream;
    logic [63:0] record;
    int          cycle;
    int          line_number;
  } alternative_t;

  typedef struct {
    int          clock;
    logic        is_trigger;
    int          stream;
    logic [63:0] record;
  } received_alternative_t;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic [511:0] fe_ana_i;
  logic [767:0] fe_dig_i;
  logic         fe_valid_i;
  logic         fe_cfg_i;
  logic         trig_o;
  logic [31:0]  trig_time_o;
  logic         rec_valid_o;
  logic [63:0]  rec_data_o;
  logic         rec_link_o;
  logic         rec_credit_i;
  logic         rec_ready_i;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  ephraim_trig dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fe_ana_i     (fe_ana_i),
    .fe_dig_i     (fe_dig_i),
    .fe_valid_i   (fe_valid_i),
    .fe_cfg_i     (fe_cfg_i),
    .trig_o       (trig_o),
    .trig_time_o  (trig_time_o),
    .rec_valid_o  (rec_valid_o),
    .rec_data_o   (rec_data_o),
    .rec_link_o   (rec_link_o),
    .rec_credit_i (rec_credit_i),
    .rec_ready_i  (rec_ready_i),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Acquisition memory controller
  logic controller_reset;
  logic controller_stall;
  logic active;
  int   cycle;
  int   controller_errors;
  int   records_taken;
  int   credits_returned;

  trig_link_controller u_controller (
    .clk              (clk),
    .active           (active),
    .cycle            (cycle),
    .controller_reset (controller_reset),
    .stall            (controller_stall),
    .rec_valid        (rec_valid_o),
    .rec_link         (rec_link_o),
    .rec_ready        (rec_ready_i),
    .rec_credit       (rec_credit_i),
    .errors           (controller_errors),
    .records_taken    (records_taken),
    .credits_returned (credits_returned)
  );

  // Run settings and vectors
  string       test_list;
  string       test_name;
  string       case_folder;
  real         period_ns;
  int          cycles;
  int          loss_allowed;
  logic        figure_run;
  int          figure_start;
  int          figure_end;
  int          ignore_low[$];
  int          ignore_high[$];
  int          either_low[$];
  int          either_high[$];
  alternative_t          alternatives[$];
  received_alternative_t received_alternatives[$];
  logic [LINE_BITS-1:0] stimulus [MAX_LINES];

  expected_trigger_t triggers[$];
  int                trigger_at_cycle[int];
  expected_record_t  expected_records[int];
  int                expected_count[STREAMS];

  // Progress
  int   errors;
  int   pointer[STREAMS];
  logic lenient[STREAMS];
  int   received[STREAMS];
  int   matched[STREAMS];
  int   ignored[STREAMS];
  int   loss_records[STREAMS];
  int   loss_covered[STREAMS];
  int   triggers_seen;
  int   triggers_matched;
  int   triggers_ignored;
  int   n0;
  logic released;
  int   judge_start;
  int   watchdog_cycles;
  int   clock_count;
  int   case_errors;
  int   total_cycles;
  logic [31:0] last_trig_time;
  int   latency_max;
  int   latency_count;

  // Status requests and the lane status records they produce
  int   request_count;
  int   request_time[int];
  int   request_cycle[int];
  int   pending_requests[$];
  int   lane_status_seen[4];
  logic [23:0] lane_status_checked[int];

  initial begin
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic logic [LINE_BITS-1:0] line_at(input int n);
    if (n < 0)
      return stimulus[0];
    if (n >= cycles)
      return stimulus[cycles-1];
    return stimulus[n];
  endfunction

  function automatic logic reset_high_at(input int n);
    logic [LINE_BITS-1:0] line;
    line = line_at(n);
    return line[1283];
  endfunction

  function automatic int coarse_of(input logic [31:0] time_value);
    return int'(signed'(time_value[31:8]));
  endfunction

  function automatic logic is_ignored(input logic [31:0] time_value);
    int coarse;
    coarse = coarse_of(time_value);
    foreach (ignore_low[i])
      if (coarse >= ignore_low[i] && coarse <= ignore_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic in_either(input int clock);
    foreach (either_low[i])
      if (clock >= either_low[i] && clock <= either_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // A violation lies from two clocks before to one clock after its record's time
  function automatic logic near_either(input logic [31:0] time_value);
    int coarse;
    coarse = coarse_of(time_value);
    foreach (either_low[i])
      if (coarse >= either_low[i] - 2 && coarse <= either_high[i] + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Arrays of queues are avoided, since Verilator 5.046 mixes up their elements
  function automatic int line_key(input int stream, input int index);
    return (stream << 24) + index;
  endfunction

  function automatic expected_record_t expected_line(input int stream, input int index);
    return expected_records[line_key(stream, index)];
  endfunction

  function automatic string describe(input logic [63:0] record);
    string text;
    case (record[63:61])
      3'd0: text = $sformatf("violation lane %0d time %h write %0d hold %0d lines %h complete %0d edge-delta %0d edges %0d unresolved %0d",
                             record[60:59], record[58:27], record[26], record[25], record[24:16], record[15],
                             signed'(record[14:5]), record[4:3], record[2]);
      3'd1: text = $sformatf("unresolved lane %0d time %h", record[60:59], record[58:27]);
      3'd2: text = $sformatf("blanking time %h length %0d", record[58:27], record[26:19]);
      3'd3: text = record[BLANKING_LOST] ? $sformatf("loss of blanking records time %h count %0d", record[58:27], record[15:0])
                                         : $sformatf("loss lane %0d time %h count %0d", record[60:59], record[58:27], record[15:0]);
      3'd4: text = $sformatf("lane status lane %0d checked %0d edges %0d violations %0d unresolved %0d",
                             record[60:59], record[58:35], record[34:19], record[18:11], record[10:3]);
      3'd5: text = $sformatf("top status bad packets %0d dropped commands %0d", record[58:43], record[42:35]);
      default: text = $sformatf("unknown type %0d", record[63:61]);
    endcase
    return $sformatf("%h (%s)", record, text);
  endfunction

  // Expected results
  task automatic read_expected(input string path);
    int    file;
    int    code;
    int    number;
    string line;
    string word;
    string flag;
    int    first;
    int    second;
    int    stream;
    logic [63:0] record;
    logic [31:0] time_value;
    expected_trigger_t trigger;
    expected_record_t  expected;

    cycles = -1;
    loss_allowed = -1;
    figure_run = 1'b0;
    number = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0)
        break;
      number++;
      if ($sscanf(line, "%s", word) < 1)
        continue;

      if (word == "CYCLES") begin
        if ($sscanf(line, "CYCLES %d", cycles) != 1)
          $fatal(1, "%s:%0d: bad CYCLES line", path, number);

      end else if (word == "LOSS_ALLOWED") begin
        if ($sscanf(line, "LOSS_ALLOWED %d", loss_allowed) != 1 || loss_allowed < 0 || loss_allowed > 1)
          $fatal(1, "%s:%0d: bad LOSS_ALLOWED line", path, number);

      end else if (word == "IGNORE") begin
        if ($sscanf(line, "IGNORE %d %d", first, second) != 2 || second < first)
          $fatal(1, "%s:%0d: bad IGNORE line", path, number);
        ignore_low.push_back(first);
        ignore_high.push_back(second);

      end else if (word == "EITHER") begin
        if ($sscanf(line, "EITHER %d %d", first, second) != 2 || second < first)
          $fatal(1, "%s:%0d: bad EITHER line", path, number);
        either_low.push_back(first);
        either_high.push_back(second);

      end else if (word == "A" || word == "B" || word == "TA" || word == "TB") begin
        alternative_t alternative;
        alternative.new_value = (word == "B" || word == "TB");
        alternative.is_trigger = (word == "TA" || word == "TB");
        alternative.line_number = number;
        alternative.stream = TOP_STREAM;
        alternative.cycle = -1;
        if (alternative.is_trigger) begin
          if ($sscanf(line, "%s %d %d %h", flag, first, second, time_value) != 4)
            $fatal(1, "%s:%0d: bad %s line", path, number, word);
          alternative.cycle = second;
          alternative.record = {32'd0, time_value};
        end else begin
          if ($sscanf(line, "%s %d %d %h", flag, first, stream, record) != 4 || stream < 0 || stream >= TOP_STREAM)
            $fatal(1, "%s:%0d: bad %s line", path, number, word);
          alternative.stream = stream;
          alternative.record = record;
        end
        alternative.clock = first;
        if (!in_either(first))
          $fatal(1, "%s:%0d: record time %0d lies in no EITHER interval", path, number, first);
        alternatives.push_back(alternative);

      end else if (word == "FIGURE_WINDOW") begin
        if ($sscanf(line, "FIGURE_WINDOW %d %d", figure_start, figure_end) != 2 || figure_end <= figure_start)
          $fatal(1, "%s:%0d: bad FIGURE_WINDOW line", path, number);
        figure_run = 1'b1;

      end else if (word == "T") begin
        if ($sscanf(line, "T %d %h %d %s", first, time_value, second, flag) != 4 || (flag != "R" && flag != "O"))
          $fatal(1, "%s:%0d: bad T line", path, number);
        if (trigger_at_cycle.exists(first))
          $fatal(1, "%s:%0d: second T line for cycle %0d", path, number, first);
        trigger.cycle = first;
        trigger.time_value = time_value;
        trigger.strobe_clock = second;
        trigger.required = (flag == "R");
        trigger.line_number = number;
        trigger.seen = 1'b0;
        trigger_at_cycle[first] = triggers.size();
        triggers.push_back(trigger);

      end else if (word == "R") begin
        if ($sscanf(line, "R %d %h %s", stream, record, flag) != 3 || stream < 0 || stream >= STREAMS
            || (flag != "R" && flag != "O"))
          $fatal(1, "%s:%0d: bad R line", path, number);
        expected.record = record;
        expected.required = (flag == "R");
        expected.line_number = number;
        expected_records[line_key(stream, expected_count[stream])] = expected;
        expected_count[stream]++;

      end else begin
        $fatal(1, "%s:%0d: unknown line '%s'", path, number, word);
      end
    end
    $fclose(file);

    if (cycles < 1 || cycles > MAX_LINES)
      $fatal(1, "%s: CYCLES missing or outside 1 to %0d", path, MAX_LINES);
    if (loss_allowed < 0)
      $fatal(1, "%s: LOSS_ALLOWED missing", path);
  endtask

  // Stimulus
  task automatic read_stimulus(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    $fclose(file);

    // Lines that the file does not fill keep a marker in the zero bits
    for (int n = 0; n < cycles; n++)
      stimulus[n] = {3'b111, {(LINE_BITS-3){1'b0}}};
    $readmemh(path, stimulus, 0, cycles - 1);
    for (int n = 0; n < cycles; n++)
      if (stimulus[n][1287:1285] != 3'b000)
        $fatal(1, "%s: line %0d missing or malformed (CYCLES %0d)", path, n + 1, cycles);

    judge_start = -1;
    for (int n = 0; n < cycles; n++)
      if (!stimulus[n][1283]) begin
        judge_start = n + 3;
        break;
      end
    if (judge_start < 0)
      $fatal(1, "%s: rst_n is never low", path);
  endtask

  task automatic drive(input logic [LINE_BITS-1:0] line);
    controller_stall = line[1284];
    rst_n = line[1283];
    fe_valid_i = line[1282];
    fe_cfg_i = line[1281];
    controller_reset = line[1280];
    fe_ana_i = line[1279:768];
    fe_dig_i = line[767:0];
  endtask

  // Triggers
  function automatic void check_trigger(input logic [31:0] time_value);
    int index;
    triggers_seen++;
    if (is_ignored(time_value)) begin
      triggers_ignored++;
      return;
    end
    if (!trigger_at_cycle.exists(cycle) && take_alternative(1'b1, TOP_STREAM, {32'd0, time_value}))
      return;
    if (!trigger_at_cycle.exists(cycle) && near_either(time_value)) begin
      fail($sformatf("trigger near a write fits neither the old nor the new value: trig_time_o %h", time_value));
      return;
    end
    if (!trigger_at_cycle.exists(cycle)) begin
      string hint;
      hint = "";
      foreach (triggers[i])
        if (triggers[i].time_value == time_value)
          hint = $sformatf(" (a trigger with this time is expected in cycle %0d)", triggers[i].cycle);
      fail($sformatf("trigger: expected none, got trig_time_o %h%s", time_value, hint));
      return;
    end
    index = trigger_at_cycle[cycle];
    if (triggers[index].time_value != time_value) begin
      fail($sformatf("trigger: expected trig_time_o %h (expected.txt line %0d), got %h",
                     triggers[index].time_value, triggers[index].line_number, time_value));
      return;
    end
    triggers[index].seen = 1'b1;
    triggers_matched++;
    if (triggers[index].required && released) begin
      int latency;
      latency = cycle - (n0 + triggers[index].strobe_clock);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end
  endfunction

  // Records
  function automatic void note_lane_status(input logic [63:0] record);
    int lane;
    int request;
    lane = int'(record[60:59]);
    if (lane_status_seen[lane] >= pending_requests.size()) begin
      fail($sformatf("lane status record of lane %0d with no status request left to answer", lane));
      return;
    end
    request = pending_requests[lane_status_seen[lane]];
    lane_status_seen[lane]++;
    if (cycle <= request_cycle[request])
      fail($sformatf("lane status record of lane %0d before its request in cycle %0d", lane, request_cycle[request]));
    lane_status_checked[4*request + lane] = record[58:35];
  endfunction

  // First line at or after the stream's pointer that the record (or, for a
  // loss record, its time) meets, passing only optional lines unless lenient
  function automatic int find_line(input int stream, input logic [63:0] record, input logic by_time, input logic pass_any,
                                   input int limit);
    int last;
    last = expected_count[stream];
    if (limit > 0 && pointer[stream] + limit < last)
      last = pointer[stream] + limit;
    for (int q = pointer[stream]; q < last; q++) begin
      if (by_time ? expected_line(stream, q).record[58:27] == record[58:27]
                    && (stream != TOP_STREAM || expected_line(stream, q).record[63:61] == 3'd2)
                  : expected_line(stream, q).record == record)
        return q;
      if (expected_line(stream, q).required && !pass_any)
        return -1;
    end
    return -1;
  endfunction

  function automatic void report_mismatch(input int stream, input logic [63:0] record, input string what);
    if (pointer[stream] < expected_count[stream])
      fail($sformatf("stream %0d:%s expected %s (expected.txt line %0d), got %s", stream, what,
                     describe(expected_line(stream, pointer[stream]).record),
                     expected_line(stream, pointer[stream]).line_number, describe(record)));
    else
      fail($sformatf("stream %0d:%s expected no more records, got %s", stream, what, describe(record)));
  endfunction

  function automatic void check_loss(input int stream, input logic [63:0] record);
    int first;
    int remaining;
    int count;

    loss_records[stream]++;
    if (loss_allowed == 0) begin
      fail($sformatf("stream %0d: loss record where LOSS_ALLOWED is 0: %s", stream, describe(record)));
      return;
    end
    first = find_line(stream, record, 1'b1, lenient[stream], 0);
    if (first < 0) begin
      report_mismatch(stream, record, " loss record:");
      return;
    end
    count = int'(record[15:0]);
    remaining = expected_count[stream] - first;
    if (count > remaining) begin
      if (count != SATURATED_LOSS)
        fail($sformatf("stream %0d: loss of %0d records but only %0d expected records remain", stream, count, remaining));
      count = remaining;
    end
    if (stream == TOP_STREAM)
      for (int q = first; q < first + count; q++)
        if (expected_line(stream, q).record[63:61] != 3'd2) begin
          fail($sformatf("loss of blanking records covers %s (expected.txt line %0d)",
                         describe(expected_line(stream, q).record), expected_line(stream, q).line_number));
          break;
        end
    pointer[stream] = first + count;
    loss_covered[stream] += count;
    lenient[stream] = (int'(record[15:0]) == SATURATED_LOSS);
  endfunction

  function automatic void check_record(input logic [63:0] record);
    int stream;
    int line;

    case (record[63:61])
      3'd0, 3'd1: stream = int'(record[60:59]);
      3'd3: stream = record[BLANKING_LOST] ? TOP_STREAM : int'(record[60:59]);
      3'd2, 3'd4, 3'd5: stream = TOP_STREAM;
      default: begin
        fail($sformatf("record of unknown type: %h", record));
        return;
      end
    endcase
    received[stream]++;

    if (record[63:61] == 3'd3 && record[BLANKING_LOST] && record[60:59] != 2'd0)
      fail($sformatf("loss record of blanking records with lane field %0d: %s", record[60:59], describe(record)));
    if (stream != TOP_STREAM && is_ignored(record[58:27])) begin
      ignored[stream]++;
      return;
    end
    if (record[63:61] == 3'd4)
      note_lane_status(record);
    if (record[63:61] == 3'd3) begin
      check_loss(stream, record);
      return;
    end
    if (stream != TOP_STREAM && take_alternative(1'b0, stream, record))
      return;

    line = find_line(stream, record, 1'b0, lenient[stream], 0);
    if (line < 0 && stream != TOP_STREAM && near_either(record[58:27])) begin
      fail($sformatf("stream %0d: record near a write fits neither the old nor the new value: %s", stream, describe(record)));
      return;
    end
    if (line < 0) begin
      report_mismatch(stream, record, "");

      // Resynchronize on a later line, so that one missing record is
      // reported once. Without one, the record stands for the expected line.
      line = find_line(stream, record, 1'b0, 1'b1, LOOKAHEAD);
      if (line < 0) begin
        if (pointer[stream] < expected_count[stream])
          pointer[stream]++;
        return;
      end
      if (errors <= MESSAGE_LIMIT)
        $display("NOTE stream %0d: continuing at expected.txt line %0d", stream, expected_line(stream, line).line_number);
    end
    pointer[stream] = line + 1;
    lenient[stream] = 1'b0;
    matched[stream]++;
  endfunction

  // Records and triggers near a write that an outcome lists are judged by record time at the end
  function automatic logic take_alternative(input logic is_trigger, input int stream, input logic [63:0] record);
    received_alternative_t taken;
    for (int i = 0; i < alternatives.size(); i++)
      if (alternatives[i].is_trigger == is_trigger && alternatives[i].stream == stream
          && alternatives[i].record == record && (!is_trigger || alternatives[i].cycle == cycle)) begin
        taken.clock = alternatives[i].clock;
        taken.is_trigger = is_trigger;
        taken.stream = stream;
        taken.record = record;
        received_alternatives.push_back(taken);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic outcome_fits(input int clock, input logic new_value);
    logic used[int];
    int   listed;
    int   received_here;
    logic found;

    received_here = 0;
    for (int r = 0; r < received_alternatives.size(); r++)
      if (received_alternatives[r].clock == clock)
        received_here++;
    listed = 0;
    for (int i = 0; i < alternatives.size(); i++) begin
      if (alternatives[i].clock != clock || alternatives[i].new_value != new_value)
        continue;
      listed++;
      found = 1'b0;
      for (int r = 0; r < received_alternatives.size() && !found; r++)
        if (!used.exists(r) && received_alternatives[r].clock == clock
            && received_alternatives[r].is_trigger == alternatives[i].is_trigger
            && received_alternatives[r].stream == alternatives[i].stream
            && received_alternatives[r].record == alternatives[i].record) begin
          used[r] = 1'b1;
          found = 1'b1;
        end
      if (!found)
        return 1'b0;
    end
    return listed == received_here;
  endfunction

  function automatic void judge_alternatives();
    logic clocks[int];
    int   fits_old;
    int   fits_new;
    int   fits_both;
    logic old_fits;
    logic new_fits;

    fits_old = 0;
    fits_new = 0;
    fits_both = 0;
    foreach (alternatives[i])
      clocks[alternatives[i].clock] = 1'b1;
    foreach (clocks[clock]) begin
      old_fits = outcome_fits(clock, 1'b0);
      new_fits = outcome_fits(clock, 1'b1);
      if (old_fits && new_fits)
        fits_both++;
      else if (old_fits)
        fits_old++;
      else if (new_fits)
        fits_new++;
      else begin
        string text;
        text = "";
        foreach (received_alternatives[r])
          if (received_alternatives[r].clock == clock)
            text = {text, received_alternatives[r].is_trigger
                          ? $sformatf(" trigger %h;", received_alternatives[r].record[31:0])
                          : $sformatf(" stream %0d %s;", received_alternatives[r].stream,
                                      describe(received_alternatives[r].record))};
        foreach (alternatives[i])
          if (alternatives[i].clock == clock) begin
            text = {text, $sformatf(" expected.txt line %0d", alternatives[i].line_number)};
            break;
          end
        fail($sformatf("record time %0d near a write: the records and trigger received fit neither the old nor the new value (got%s)",
                       clock, text == "" ? " none;" : text));
      end
    end
    $display("  record times near writes: %0d fit the old value, %0d the new, %0d both, %0d neither", fits_old, fits_new,
             fits_both, clocks.size() - fits_old - fits_new - fits_both);
  endfunction

  // Status requests as this design accepts them
  function automatic void note_request(input logic [LINE_BITS-1:0] line);
    logic [511:0] analog;
    analog = line[1279:768];
    if (!released || cycle < n0 || line[1282] || !line[1281])
      return;
    if (analog[47:32] != 16'h5AC3 || analog[31:24] != 8'h05)
      return;
    for (int k = 0; k <= 3; k++)
      if (!reset_high_at(cycle + k))
        return;
    request_time[request_count] = cycle - n0;
    request_cycle[request_count] = cycle;
    pending_requests.push_back(request_count);
    request_count++;
  endfunction

  // Every cycle, before the clock edge that ends it
  task automatic sample_outputs();
    if (!reset_high_at(cycle - 3)) begin
      if (trig_o || rec_valid_o || rec_link_o)
        fail($sformatf("outputs not cleared in reset: trig_o %b rec_valid_o %b rec_link_o %b", trig_o, rec_valid_o, rec_link_o));
    end

    if (rec_link_o)
      for (int k = 3; k <= 10; k++)
        if (!reset_high_at(cycle - k)) begin
          fail($sformatf("rec_link_o high %0d cycles after rst_n was low", k));
          break;
        end

    if (!trig_o && trig_time_o != last_trig_time && !(trig_time_o == '0 && !reset_high_at(cycle - 3)))
      fail($sformatf("trig_time_o changed from %h to %h without trig_o", last_trig_time, trig_time_o));
    last_trig_time = trig_time_o;

    if (trig_o)
      check_trigger(trig_time_o);
    if (rec_valid_o)
      check_record(rec_data_o);
  endtask

  function automatic void summarize();
    int missing;

    missing = 0;
    foreach (triggers[i])
      if (triggers[i].required && !triggers[i].seen) begin
        missing++;
        fail($sformatf("required trigger in cycle %0d with trig_time_o %h (expected.txt line %0d) not seen",
                       triggers[i].cycle, triggers[i].time_value, triggers[i].line_number));
      end
    $display("SUMMARY test %s, %0d cycles, period %0.3f ns", test_name, cycles + TAIL_CYCLES, period_ns);
    $display("  triggers: %0d seen, %0d matched, %0d ignored, %0d expected (%0d required missing)",
             triggers_seen, triggers_matched, triggers_ignored, triggers.size(), missing);

    for (int s = 0; s < STREAMS; s++) begin
      missing = 0;
      for (int q = pointer[s]; q < expected_count[s]; q++)
        if (expected_line(s, q).required) begin
          missing++;
          fail($sformatf("stream %0d: required record %s (expected.txt line %0d) not received", s,
                         describe(expected_line(s, q).record), expected_line(s, q).line_number));
        end
      $display("  stream %0d: %0d received, %0d matched, %0d ignored, %0d loss records covering %0d, %0d expected (%0d required missing)",
               s, received[s], matched[s], ignored[s], loss_records[s], loss_covered[s], expected_count[s], missing);
    end
    if (alternatives.size() > 0)
      judge_alternatives();
    $display("  link: %0d records taken, %0d credits returned, %0d protocol errors", records_taken, credits_returned,
             controller_errors);
  endfunction

  function automatic void report_figures();
    int first;
    int second;
    longint smallest;
    longint difference;
    longint span;
    logic [23:0] counter_step;

    if (latency_count == 0)
      fail("FIGURE latency_cycles: no required trigger seen");
    else
      $display("FIGURE latency_cycles %0d", latency_max);

    first = -1;
    second = -1;
    for (int r = 0; r < request_count; r++) begin
      if (request_time[r] == figure_start)
        first = r;
      if (request_time[r] == figure_end)
        second = r;
    end
    if (first < 0 || second < 0) begin
      fail($sformatf("FIGURE records_per_clock: no status request at coarse time %0d and %0d", figure_start, figure_end));
      return;
    end
    smallest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_status_checked.exists(4*first + lane) || !lane_status_checked.exists(4*second + lane)) begin
        fail($sformatf("FIGURE records_per_clock: lane %0d status record missing", lane));
        return;
      end
      counter_step = lane_status_checked[4*second + lane] - lane_status_checked[4*first + lane];
      difference = longint'(counter_step);
      $display("  lane %0d: %0d strobe records checked in %0d clocks", lane, difference, figure_end - figure_start);
      if (smallest < 0 || difference < smallest)
        smallest = difference;
    end
    // Truncated, not rounded, so a shortfall never prints as 1.000000
    span = longint'(figure_end - figure_start);
    $display("FIGURE records_per_clock %0d.%06d", smallest / span, ((smallest % span) * 1000000) / span);
  endfunction

  initial begin : watchdog
    clock_count = 0;
    forever begin
      @(posedge clk);
      clock_count++;
      if (watchdog_cycles > 0 && clock_count > watchdog_cycles) begin
        $display("ERROR watchdog: no verdict after %0d cycles", clock_count);
        $display("BENCH FAIL");
        $fatal(1, "watchdog expired");
      end
    end
  end

  task automatic clear_case();
    cycle = 0;
    active = 1'b0;
    released = 1'b0;
    n0 = 0;
    last_trig_time = '0;
    latency_max = 0;
    latency_count = 0;
    request_count = 0;
    triggers_seen = 0;
    triggers_matched = 0;
    triggers_ignored = 0;
    ignore_low.delete();
    ignore_high.delete();
    either_low.delete();
    either_high.delete();
    alternatives.delete();
    received_alternatives.delete();
    triggers.delete();
    trigger_at_cycle.delete();
    expected_records.delete();
    request_time.delete();
    request_cycle.delete();
    pending_requests.delete();
    lane_status_checked.delete();
    for (int s = 0; s < STREAMS; s++) begin
      expected_count[s] = 0;
      pointer[s] = 0;
      lenient[s] = 1'b0;
      received[s] = 0;
      matched[s] = 0;
      ignored[s] = 0;
      loss_records[s] = 0;
      loss_covered[s] = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      lane_status_seen[lane] = 0;
  endtask

  // One case from its first stimulus line; the line before it stays on the pins until the first edge
  task automatic run_case(input string name);
    int errors_before;
    int controller_errors_before;

    test_name = name;
    case_folder = {"tests/cases/", test_name};
    clear_case();
    errors_before = errors;
    controller_errors_before = controller_errors;

    read_expected({case_folder, "/expected.txt"});
    read_stimulus({case_folder, "/stimulus.hex"});
    watchdog_cycles = clock_count + cycles + WATCHDOG_MARGIN;
    $display("test %s: %0d cycles, %0d triggers, records %0d %0d %0d %0d %0d, %0d ignore windows, %0d either windows",
             test_name, cycles, triggers.size(), expected_count[0], expected_count[1], expected_count[2],
             expected_count[3], expected_count[4], ignore_low.size(), either_low.size());

    for (int n = 0; n < cycles + TAIL_CYCLES; n++) begin
      if (n > 0)
        @(negedge clk);
      cycle = n;

      if (n > 0 && reset_high_at(n) && !reset_high_at(n - 1)) begin
        released = 1'b1;
        n0 = n + 2;
        pending_requests.delete();
        for (int lane = 0; lane < 4; lane++)
          lane_status_seen[lane] = 0;
      end

      if (n == judge_start)
        last_trig_time = trig_time_o;
      active = (n >= judge_start);
      if (active)
        sample_outputs();

      note_request(line_at(n));
      drive(line_at(n));
    end

    summarize();
    if (figure_run)
      report_figures();
    total_cycles += cycles + TAIL_CYCLES;
    case_errors = errors - errors_before + controller_errors - controller_errors_before;
    $display("CASE %s %s (%0d errors)", test_name, case_errors == 0 ? "PASS" : "FAIL", case_errors);
  endtask

  initial begin : main
    string names[$];
    int    from;

    period_ns = 7.27;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      $fatal(1, "bad +period_ns");
    if (!$value$plusargs("test=%s", test_list))
      $fatal(1, "no +test=NAME");
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i == from)
          $fatal(1, "empty case name in +test=%s", test_list);
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end

    errors = 0;
    total_cycles = 0;
    watchdog_cycles = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    foreach (names[i]) begin
      if (i > 0)
        @(negedge clk);
      run_case(names[i]);
    end

    $display("FIGURE cycles %0d", total_cycles);
    errors += controller_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches or protocol errors", errors);
    end
    $finish;
  end

endmodule
