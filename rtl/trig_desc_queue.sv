// Descriptor queue. Descriptor records are kept densely by command clock in
// u_desc_ram, record C in word C[6:1] with the even record in the low half,
// and read back in order at the descriptor time D = T - 10 - Lc, where Lc is
// the command group's lateness, so that every record is read once whatever
// the matcher time M = T - 11 - L does. The records wait in a ring of 16
// until the lanes' matcher time reaches their clock. Each cycle the lanes
// get the next two descriptors that are due, with their start counted from
// the clock in which they arrive, so that they catch up after a forward step
// of M. While the lanes blank, the sending point passes every record that
// eight newer descriptors up to the end of the blanked range follow, counted
// over the records formed by the decoder, which runs at least six clocks
// ahead of D, since the list will have dropped such a record.
// A word is written once its odd record is complete, reads and writes take
// alternate cycles, and a one-word write buffer holds a write that meets a
// read. The first record of a new command alignment carries bit 15 (start
// bit 10 of its first descriptor, which a descriptor never sets).
module trig_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] record,
  input  logic [6:0]  record_clock,
  input  logic        realign,

  input  logic [23:0] pin_time,
  input  logic [3:0]  lateness,
  input  logic [3:0]  lateness_after,
  input  logic [3:0]  command_lateness_next,
  input  logic        lane_apply,

  output logic [23:0]      matcher_time,
  output logic [3:0][7:0]  lane_time,
  output logic [3:0][31:0] lane_desc
);

  // Matcher and descriptor times
  // The word in the pin registers reaches the lanes in the next cycle, and
  // lateness is the L of that cycle, so the next matcher time is
  // pin_time - 11 - L. The lanes' matcher time two cycles ahead and the
  // descriptor time are registered from the lateness values of the cycle
  // they are used in. The read address runs three cycles ahead of the
  // descriptor time (macro, read register, ring).
  logic [23:0] matcher_next;
  logic [7:0]  matcher_after;
  logic [7:0]  after_next;
  logic [7:0]  descriptor_time;
  logic [7:0]  descriptor_next;
  logic [6:0]  read_ahead;

  assign matcher_next = pin_time - 24'd11 - 24'(lateness);
  assign after_next = pin_time[7:0] - 8'd9 - {4'd0, lateness_after};
  assign descriptor_next = pin_time[7:0] - 8'd9 - {4'd0, command_lateness_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matcher_time <= 24'hfffff3;
      matcher_after <= 8'hf5;
      descriptor_time <= 8'hf5;
      read_ahead <= 7'h77;
    end else begin
      matcher_time <= matcher_next;
      matcher_after <= after_next;
      descriptor_time <= descriptor_next;
      read_ahead <= descriptor_time[6:0] + 7'd3;
    end
  end

  // Record pairs and write buffer
  // A record that does not follow its predecessor in time (after a change of
  // the command deskew) pairs with an empty even record. Reads come every
  // second cycle, so a buffered write normally waits one cycle at most. Two
  // reads in a row happen only when the descriptor time jumps with the
  // command deskew, and a write that has waited then takes the second cycle.
  logic [31:0] marked_record;
  logic [31:0] previous_record;
  logic [6:0]  previous_clock;
  logic        continuous;
  logic [63:0] buffer_word;
  logic [5:0]  buffer_address;
  logic        buffer_full;
  logic        buffer_waited;
  logic        read_want;
  logic        write_go;
  logic        read_go;

  assign marked_record = {record[31:16], record[15] | realign, record[14:0]};
  assign continuous = record_clock == previous_clock + 7'd1;
  assign read_want = ~read_ahead[0];
  assign write_go = buffer_full & (~read_want | buffer_waited);
  assign read_go = read_want & ~write_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_record <= '0;
      previous_clock <= '0;
      buffer_word <= '0;
      buffer_address <= '0;
      buffer_full <= 1'b0;
      buffer_waited <= 1'b0;
    end else begin
      previous_record <= marked_record;
      previous_clock <= record_clock;
      if (record_clock[0]) begin
        buffer_word <= {marked_record, continuous ? previous_record : 32'd0};
        buffer_address <= record_clock[6:1];
        buffer_full <= 1'b1;
        buffer_waited <= 1'b0;
      end else begin
        buffer_full <= buffer_full & ~write_go;
        buffer_waited <= buffer_full & ~write_go;
      end
    end
  end

  // Written words
  // A word counts as written from its write until it is read. A read of a
  // word that was not written since its last read (after reset, or after a
  // jump of the descriptor time or of the command clock) gives empty records, so the
  // lanes never see records left from an earlier pass of the ring.
  logic [63:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (write_go) begin
        written[buffer_address] <= 1'b1;
      end
      if (read_go) begin
        written[read_ahead[6:1]] <= 1'b0;
      end
    end
  end

  // SRAM
  logic [63:0] ram_data;

  trig_sram64x64 u_desc_ram (
    .clk        (clk),
    .enable     (write_go | read_go),
    .write      (write_go),
    .address    (write_go ? buffer_address : read_ahead[6:1]),
    .write_data (buffer_word),
    .read_data  (ram_data)
  );

  // Read pipeline
  // The macro holds its read data until the next read, so the read register
  // takes it every cycle with no logic in between.
  logic        issue_valid;
  logic [5:0]  issue_tag;
  logic        issue_written;
  logic [63:0] read_word;
  logic [5:0]  read_tag;
  logic        read_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_tag <= '0;
      issue_written <= 1'b0;
      read_word <= '0;
      read_tag <= '0;
      read_written <= 1'b0;
    end else begin
      issue_valid <= read_go;
      issue_tag <= read_ahead[6:1];
      issue_written <= written[read_ahead[6:1]];
      read_word <= ram_data;
      if (issue_valid) begin
        read_tag <= issue_tag;
        read_written <= issue_written;
      end
    end
  end

  // Records waiting for the lanes
  // The record of the descriptor time comes from the read register, and the
  // ring, indexed by the low four bits of the clock and tagged with the high
  // four, holds the ones before it. A clock that the ring does not hold,
  // skipped by a change of the command deskew, is an empty record.
  localparam int RING = 16;

  logic [31:0] arrival_record;
  logic [3:0]  ring_tag [RING];
  logic [31:0] ring_record [RING];

  assign arrival_record = (read_written & (read_tag == descriptor_time[6:1]))
                        ? (descriptor_time[0] ? read_word[63:32] : read_word[31:0]) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RING; i++) begin
        ring_tag[i] <= '0;
        ring_record[i] <= '0;
      end
    end else begin
      ring_tag[descriptor_time[3:0]] <= descriptor_time[7:4];
      ring_record[descriptor_time[3:0]] <= arrival_record;
    end
  end

  function automatic logic signed_above(input logic [7:0] clock, input logic [7:0] limit);
    logic [7:0] difference;
    difference = clock - limit;
    return (difference != 8'd0) & ~difference[7];
  endfunction

  // Blanked range of the lanes
  // The same range as each lane's, in record clocks: from an apply to the
  // sample time + 15, to the sample time + 11 at an even step of the matcher
  // time while it is open. It closes once the lanes' next matcher time has
  // passed it. Records may be passed while the lanes still blank at the
  // matcher time at which they see what is sent.
  logic       range_open;
  logic       range_open_next;
  logic [7:0] range_last;
  logic [7:0] range_last_next;
  logic [7:0] range_end;
  logic       even_step;
  logic       blanking_next;

  assign even_step = matcher_next[0] == matcher_time[0];
  assign range_end = lane_apply ? pin_time[7:0] + 8'd14 : pin_time[7:0] + 8'd11;

  always_comb begin
    range_open_next = range_open;
    if (lane_apply) begin
      range_open_next = 1'b1;
    end else if (signed_above(matcher_after, range_last)) begin
      range_open_next = 1'b0;
    end
    range_last_next = range_last;
    if ((lane_apply | (range_open & even_step)) & (~range_open | ~signed_above(range_last, range_end))) begin
      range_last_next = range_end;
    end
  end

  assign blanking_next = range_open_next & ~signed_above(after_next, range_last_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_open <= 1'b0;
      range_last <= '0;
    end else begin
      range_open <= range_open_next;
      range_last <= range_last_next;
    end
  end

  // Records formed ahead
  // The decoder forms each record at least six clocks before the descriptor
  // time reaches it. The descriptor counts of the last 36 records formed,
  // newest first, show which records will be followed by eight newer
  // descriptors up to the range's end before those are read. Formed records
  // follow each other by clock except at the first record of a new command
  // alignment, which counts as eight, since the lanes drop every older entry
  // when it joins their list.
  localparam int FORMED = 36;
  localparam int LEVELS = 6;

  logic [FORMED-1:0][1:0] formed_count;
  logic [FORMED-1:0]      formed_mark;
  logic [7:0]             formed_clock;
  logic [7:0]             formed_clock_next;
  logic [6:0]             formed_ahead;
  logic [7:0]             beyond;

  assign formed_ahead = record_clock - descriptor_time[6:0];
  assign formed_clock_next = descriptor_time + {formed_ahead[6], formed_ahead};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formed_count <= '0;
      formed_mark <= '0;
      formed_clock <= 8'hfb;
      beyond <= '0;
    end else begin
      formed_count <= {formed_count[FORMED-2:0], {1'b0, record[0]} + {1'b0, record[16]}};
      formed_mark <= {formed_mark[FORMED-2:0], realign};
      formed_clock <= formed_clock_next;
      beyond <= formed_clock_next - range_last_next;
    end
  end

  // Displaced records
  // A formed record is displaced once the records after it, up to the
  // range's end, hold eight descriptors or a new alignment. Bit j of the
  // flags is for the record of position j + 1, whose newer records are those
  // of positions 0 to j. Positions before beyond hold records after the
  // range's end. The sums saturate at eight.
  function automatic logic [3:0] saturated(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum[4] | sum[3]) ? 4'd8 : sum[3:0];
  endfunction

  logic [FORMED-1:0]      displaced;

  logic [FORMED-1:0][3:0] weight;

  for (genvar j = 0; j < FORMED; j++) begin : g_weight
    logic counted;

    assign counted = ~signed_above(beyond, 8'(j));
    assign weight[j] = ~counted ? 4'd0 : (formed_mark[j] ? 4'd8 : {2'b00, formed_count[j]});
  end

  // Prefix sums by doubling distances, over two cycles: distances 1, 2 and
  // 4 into the partial sums, then 8, 16 and 32. A new alignment voids the
  // sums of each stage until they include its record.
  localparam int FIRST_LEVELS = 3;

  logic [FORMED-1:0][3:0] partial_next;
  logic [FORMED-1:0][3:0] partial_sum;
  logic [7:0]             partial_clock;
  logic                   partial_valid;

  always_comb begin
    partial_next = weight;
    for (int l = 0; l < FIRST_LEVELS; l++) begin
      for (int j = FORMED - 1; j >= (1 << l); j--) begin
        partial_next[j] = saturated(partial_next[j], partial_next[j - (1 << l)]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_clock <= '0;
      partial_valid <= 1'b0;
    end else begin
      partial_sum <= partial_next;
      partial_clock <= formed_clock;
      partial_valid <= ~realign;
    end
  end

  always_comb begin
    logic [FORMED-1:0][3:0] level_sum;

    level_sum = partial_sum;
    for (int l = FIRST_LEVELS; l < LEVELS; l++) begin
      for (int j = FORMED - 1; j >= (1 << l); j--) begin
        level_sum[j] = saturated(level_sum[j], level_sum[j - (1 << l)]);
      end
    end
    for (int j = 0; j < FORMED; j++) begin
      displaced[j] = level_sum[j][3];
    end
  end

  logic [FORMED-1:0] displaced_held;
  logic [7:0]        displaced_clock;
  logic              displaced_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      displaced_held <= '0;
      displaced_clock <= '0;
      displaced_valid <= 1'b0;
    end else begin
      displaced_held <= displaced;
      displaced_clock <= partial_clock;
      displaced_valid <= partial_valid & ~realign;
    end
  end

  // Oldest record kept
  // Position k is the last one not displaced. The sending point moves to
  // its record when that lies ahead, but not past the next descriptor time.
  logic [FORMED-1:0] displaced_first;
  logic [5:0]        kept_position;
  logic [7:0]        kept_raw;
  logic [7:0]        kept_limit;
  logic [7:0]        kept_clock;
  logic              kept_valid;

  assign displaced_first = displaced_held & ~{displaced_held[FORMED-2:0], 1'b0};

  always_comb begin
    kept_position = '0;
    for (int j = 0; j < FORMED; j++) begin
      kept_position = kept_position | (displaced_first[j] ? 6'(j) : 6'd0);
    end
  end

  assign kept_raw = displaced_clock - {2'b00, kept_position};
  assign kept_limit = descriptor_time + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_clock <= '0;
      kept_valid <= 1'b0;
    end else begin
      kept_clock <= signed_above(kept_raw, kept_limit) ? kept_limit : kept_raw;
      kept_valid <= displaced_valid & ~realign & displaced_held[FORMED-1] & blanking_next;
    end
  end

  // Records at the sending point
  // Record next_clock + k, in the ring or arriving, and whether it is due:
  // it has arrived and the lanes' matcher time reaches it when they see it.
  // The distances from next_clock to the descriptor time and to the lanes'
  // matcher time are kept in registers of their own, so that no subtraction
  // from next_clock lies on the loop through the advance. The ring slot of
  // next_clock is also kept one-hot, so that the slots are picked by AND and
  // OR rather than through a select tree.
  logic [7:0]      next_clock;
  logic [7:0]      seen_room;
  logic [6:0]      due_room;
  logic [RING-1:0] next_slot;
  logic            next_half;

  // Ring slots whose tag puts them within 15 records after next_clock
  logic [3:0]      tag_after;
  logic [RING-1:0] in_window;

  assign tag_after = next_clock[7:4] + 4'd1;
  for (genvar i = 0; i < RING; i++) begin : g_window
    logic wrapped;

    if (i == RING - 1) begin : g_last
      assign wrapped = 1'b0;
    end else begin : g_other
      assign wrapped = next_clock[3:0] > 4'(i);
    end
    assign in_window[i] = ring_tag[i] == (wrapped ? tag_after : next_clock[7:4]);
  end

  // Whether record next_clock + k has arrived, is the arriving one, and is
  // due, registered from the distances of the next cycle
  function automatic logic [2:0] near_flags(input logic [7:0] seen_distance, input logic [7:0] due_distance,
                                            input logic [7:0] k);
    logic [7:0] past_seen;
    logic [7:0] past_due;
    logic       seen;
    logic       due;

    past_seen = k - seen_distance;
    past_due = k - due_distance;
    seen = (past_seen == 8'd0) | past_seen[7];
    due = seen & ((past_due == 8'd0) | past_due[7]);
    return {seen, seen_distance == k, due};
  endfunction

  logic [1:0]  near_seen;
  logic [1:0]  near_arriving;
  logic [1:0]  near_due;
  logic [31:0] near_record [2];

  for (genvar k = 0; k < 2; k++) begin : g_near
    logic [RING-1:0] slot;
    logic [31:0]     ring_pick;
    logic            window_pick;

    assign slot = (k == 0) ? next_slot : {next_slot[RING-2:0], next_slot[RING-1]};

    always_comb begin
      ring_pick = '0;
      window_pick = 1'b0;
      for (int i = 0; i < RING; i++) begin
        ring_pick = ring_pick | ({32{slot[i]}} & ring_record[i]);
        window_pick = window_pick | (slot[i] & in_window[i]);
      end
    end

    always_comb begin
      if (near_arriving[k]) begin
        near_record[k] = arrival_record;
      end else if (near_seen[k] & window_pick) begin
        near_record[k] = ring_pick;
      end else begin
        near_record[k] = '0;
      end
    end
  end

  // Descriptors sent
  // Record a goes whole, and record b follows in the same cycle with what is
  // left of the two places, unless it is marked and a sent something or is
  // marked itself. A record's mark travels in bit 2 of the first place.
  logic [31:0] record_a;
  logic [31:0] record_b;
  logic        due_a;
  logic        due_b;
  logic [1:0]  valid_a;
  logic [1:0]  valid_b;
  logic        mark_a;
  logic        mark_b;
  logic [1:0]  count_a;
  logic        join_b;
  logic        split_b;
  logic [15:0] place [2];
  logic [1:0]  place_b;
  logic [1:0]  place_used;

  assign record_a = near_record[0];
  assign record_b = near_record[1];
  assign due_a = near_due[0];
  assign due_b = near_due[1];
  assign valid_a = {record_a[16], record_a[0] & ~next_half};
  assign valid_b = {record_b[16], record_b[0]};
  assign mark_a = record_a[15] & ~next_half;
  assign mark_b = record_b[15];
  assign count_a = {1'b0, valid_a[0]} + {1'b0, valid_a[1]};
  assign join_b = due_a & due_b & ~(mark_b & ((count_a != 2'd0) | mark_a)) & (count_a != 2'd2);
  assign split_b = join_b & (count_a == 2'd1) & (valid_b == 2'b11);

  always_comb begin
    place[0] = '0;
    place[1] = '0;
    place_b = '0;
    place_used = '0;
    if (due_a) begin
      if (valid_a[0]) begin
        place[0] = record_a[15:0];
        place_used[0] = 1'b1;
      end
      if (valid_a[1]) begin
        place[valid_a[0]] = record_a[31:16];
        place_used[valid_a[0]] = 1'b1;
      end
    end
    if (join_b) begin
      if (valid_b[0]) begin
        place[count_a[0]] = record_b[15:0];
        place_b[count_a[0]] = 1'b1;
        place_used[count_a[0]] = 1'b1;
      end
      if (valid_b[1] & ~split_b) begin
        place[count_a[0] ^ valid_b[0]] = record_b[31:16];
        place_b[count_a[0] ^ valid_b[0]] = 1'b1;
        place_used[count_a[0] ^ valid_b[0]] = 1'b1;
      end
    end
  end

  // Each start counts from the lanes' matcher time when they see it, and is
  // negative for a descriptor sent after its own clock. The lag is added in
  // each lane's copy, after the long wire.
  logic [6:0] lag_a;
  logic [6:0] lag [2];
  logic       mark_sent;

  assign lag_a = 7'd0 - due_room;
  assign mark_sent = (mark_a & due_a) | (mark_b & join_b & (count_a == 2'd0));

  for (genvar p = 0; p < 2; p++) begin : g_place
    assign lag[p] = lag_a + {6'd0, place_b[p]};
  end

  // Sending point
  // A rise of the command lateness steps the descriptor time back, and when
  // a marked record comes after records already sent, the sending goes back
  // to it. It also starts again from the newest record when it is more than
  // 16 records away from it, as after reset.
  // Only the high bits of the distance count
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] arrival_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic       sending_lost;
  logic [1:0] advance;

  assign arrival_distance = 8'd0 - seen_room;
  assign sending_lost = (arrival_distance[7:4] != 4'b1111) & (arrival_distance[7:4] != 4'b0000);
  assign advance = {1'b0, due_a} + {1'b0, join_b & ~split_b};

  logic            jump;
  logic [RING-1:0] rotated_slot;

  always_comb begin
    case (advance)
      2'd0:    rotated_slot = next_slot;
      2'd1:    rotated_slot = {next_slot[RING-2:0], next_slot[RING-1]};
      default: rotated_slot = {next_slot[RING-3:0], next_slot[RING-1:RING-2]};
    endcase
  end

  assign jump = (arrival_record[15] & signed_above(8'd0, seen_room)) | sending_lost;

  // The distances of the next cycle, for each advance, and whether the
  // oldest record kept lies beyond the sending point after it
  logic [7:0] seen_base;
  logic [7:0] due_base;
  logic [7:0] kept_base;
  logic [7:0] seen_step [3];
  logic [7:0] due_step [3];
  logic       kept_ahead [3];
  logic       move;

  assign seen_base = descriptor_next - next_clock;
  assign due_base = after_next - next_clock;
  assign kept_base = kept_clock - next_clock;
  for (genvar a = 0; a < 3; a++) begin : g_step
    assign seen_step[a] = seen_base - 8'(a);
    assign due_step[a] = due_base - 8'(a);
    assign kept_ahead[a] = kept_valid & signed_above(kept_base, 8'(a));
  end
  assign move = kept_ahead[advance];

  logic [7:0] jump_seen;
  logic [7:0] jump_due;
  logic [7:0] move_seen;
  logic [7:0] move_due;
  logic [2:0] step_flags [3][2];
  logic [2:0] jump_flags [2];
  logic [2:0] move_flags [2];

  assign jump_seen = descriptor_next - descriptor_time;
  assign jump_due = after_next - descriptor_time;
  assign move_seen = descriptor_next - kept_clock;
  assign move_due = after_next - kept_clock;
  for (genvar k = 0; k < 2; k++) begin : g_flags
    for (genvar a = 0; a < 3; a++) begin : g_advance
      assign step_flags[a][k] = near_flags(seen_step[a], due_step[a], 8'(k));
    end
    assign jump_flags[k] = near_flags(jump_seen, jump_due, 8'(k));
    assign move_flags[k] = near_flags(move_seen, move_due, 8'(k));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_clock <= 8'hf4;
      seen_room <= 8'd1;
      due_room <= 7'd1;
      next_slot <= 16'h0010;
      next_half <= 1'b0;
      near_seen <= 2'b11;
      near_arriving <= 2'b10;
      near_due <= 2'b11;
    end else begin
      if (jump) begin
        next_clock <= descriptor_time;
        seen_room <= jump_seen;
        due_room <= jump_due[6:0];
        next_slot <= RING'(1) << descriptor_time[3:0];
        next_half <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          {near_seen[k], near_arriving[k], near_due[k]} <= jump_flags[k];
        end
      end else if (move) begin
        next_clock <= kept_clock;
        seen_room <= move_seen;
        due_room <= move_due[6:0];
        next_slot <= RING'(1) << kept_clock[3:0];
        next_half <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          {near_seen[k], near_arriving[k], near_due[k]} <= move_flags[k];
        end
      end else begin
        next_clock <= next_clock + {6'd0, advance};
        seen_room <= seen_step[advance];
        due_room <= due_step[advance][6:0];
        next_slot <= rotated_slot;
        next_half <= split_b ? 1'b1 : (due_a ? 1'b0 : next_half);
        for (int k = 0; k < 2; k++) begin
          {near_seen[k], near_arriving[k], near_due[k]} <= step_flags[advance][k];
        end
      end
    end
  end

  // Sent descriptors and broadcast, one copy for each lane
  // The copies are equal, and keep stops synthesis from merging them, so that
  // each can stand over its own lane at the end of the long transport wire.
  logic [9:0] sent_start [2];
  logic [1:0] sent_code [2];
  logic [1:0] sent_write;
  logic [1:0] sent_valid;
  logic [6:0] sent_lag [2];
  logic       sent_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= '0;
      sent_write <= '0;
      sent_mark <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        sent_start[p] <= '0;
        sent_code[p] <= '0;
        sent_lag[p] <= '0;
      end
    end else begin
      sent_mark <= mark_sent;
      for (int p = 0; p < 2; p++) begin
        sent_valid[p] <= place_used[p];
        sent_write[p] <= place[p][1];
        sent_start[p] <= place[p][14:5];
        sent_code[p] <= place[p][4:3];
        sent_lag[p] <= lag[p];
      end
    end
  end

  // Lag added to each start, the mark in bit 2 of the first place
  logic [31:0] lane_record;

  for (genvar p = 0; p < 2; p++) begin : g_relabel
    logic [10:0] start;
    logic        mark;

    assign start = {1'b0, sent_start[p]} + {sent_lag[p], 4'b0000};
    assign mark = (p == 0) ? sent_mark : 1'b0;
    assign lane_record[16*p +: 16] = sent_valid[p] ? {start, sent_code[p], mark, sent_write[p], 1'b1}
                                                   : {13'd0, mark, 2'b00};
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_time[lane] <= 8'hf3;
        lane_desc[lane] <= '0;
      end else begin
        lane_time[lane] <= matcher_next[7:0];
        lane_desc[lane] <= lane_record;
      end
    end
  end

endmodule
