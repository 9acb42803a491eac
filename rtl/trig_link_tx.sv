// Records for the acquisition memory controller over the credit link. Each
// lane's records enter a staging buffer of four, and a round robin over the
// four lanes and the top's own records (blanking and status) moves one record
// a clock into the eight-entry link buffer. The link sends one record a clock
// while it is up and holds a credit. A lane whose staging buffer is full drops
// that record and every later one until its loss record has been moved, and
// the loss record is offered once the lane's earlier records have gone. The
// top's blanking records are queued and lost in the same way.
module trig_link_tx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       lane_record_valid,
  input  logic [3:0][59:0] lane_record,

  input  logic             deskew_blank,
  input  logic [23:0]      packet_time,
  input  logic             status_request,
  input  logic [3:0][55:0] lane_status,
  input  logic [15:0]      bad_packets,
  input  logic [7:0]       commands_dropped,

  input  logic             rec_ready_i,
  input  logic             rec_credit_i,
  output logic             rec_valid_o,
  output logic [63:0]      rec_data_o,
  output logic             rec_link_o
);

  localparam logic [2:0] LOSS        = 3'd3;
  localparam logic [2:0] BLANKING    = 3'd2;
  localparam logic [2:0] LANE_STATUS = 3'd4;
  localparam logic [2:0] TOP_STATUS  = 3'd5;
  localparam logic [7:0] BLANK_CLOCKS = 8'd48;

  localparam int TOP = 4;

  // Round robin over lanes 0 to 3 and the top's records (source 4)
  logic [4:0]       request;
  logic [4:0][63:0] offered;
  logic [4:0]       rotated;
  logic [4:0]       candidates;
  logic [4:0]       grant;
  logic [2:0]       grant_source;
  logic [2:0]       last_grant;
  logic             link_room;
  logic             move;
  logic [63:0]      moved_record;

  always_comb begin
    for (int source = 0; source < 5; source++) begin
      rotated[source] = request[source] & (3'(source) > last_grant);
    end
    candidates = (rotated != 5'd0) ? rotated : request;
    grant = link_room ? (candidates & ~(candidates - 5'd1)) : 5'd0;
    grant_source = '0;
    moved_record = '0;
    for (int source = 0; source < 5; source++) begin
      if (grant[source]) begin
        grant_source = 3'(source);
      end
      moved_record = moved_record | (grant[source] ? offered[source] : 64'd0);
    end
  end

  assign move = |grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 3'(TOP);
    end else if (move) begin
      last_grant <= grant_source;
    end
  end

  // Lane staging buffers and loss records
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic [2:0]       count;
    logic [3:0][59:0] slots;
    logic             losing;
    logic [31:0]      loss_time;
    logic [15:0]      loss_count;
    logic             pop_record;
    logic             pop_loss;
    logic             accept;
    logic             drop;
    logic [59:0]      head;

    assign pop_record = grant[lane] & (count != 3'd0);
    assign pop_loss = grant[lane] & (count == 3'd0);
    assign accept = lane_record_valid[lane]
                  & (~losing | pop_loss)
                  & ((count != 3'd4) | pop_record);
    assign drop = lane_record_valid[lane] & ~accept;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        slot_clk;
      logic [59:0] slot_record;

      trig_clock_gate u_slot_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (accept & (write_slot == 2'(slot))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_record <= '0;
        end else begin
          slot_record <= lane_record[lane];
        end
      end

      assign slots[slot] = slot_record;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= '0;
        read_slot <= '0;
        count <= '0;
      end else begin
        if (accept) begin
          write_slot <= write_slot + 2'd1;
        end
        if (pop_record) begin
          read_slot <= read_slot + 2'd1;
        end
        count <= count + 3'(accept) - 3'(pop_record);
      end
    end

    // Loss state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        losing <= 1'b0;
        loss_time <= '0;
        loss_count <= '0;
      end else if (pop_loss) begin
        losing <= 1'b0;
      end else if (drop) begin
        losing <= 1'b1;
        if (!losing) begin
          loss_time <= lane_record[lane][58:27];
          loss_count <= 16'd1;
        end else if (loss_count != 16'hffff) begin
          loss_count <= loss_count + 16'd1;
        end
      end
    end

    assign head = slots[read_slot];
    assign request[lane] = (count != 3'd0) | losing;
    assign offered[lane] = (count != 3'd0)
                         ? {2'b00, head[59], 2'(lane), head[58:0]}
                         : {LOSS, 2'(lane), loss_time, 11'd0, loss_count};
  end

  // Blanking records and their loss record
  logic [3:0][23:0] blank_times;
  logic [1:0]       blank_write;
  logic [1:0]       blank_read;
  logic [2:0]       blank_count;
  logic             blank_losing;
  logic [23:0]      blank_loss_time;
  logic [15:0]      blank_loss_count;
  logic             blank_pop;
  logic             blank_pop_loss;
  logic             blank_push;
  logic             blank_drop;

  assign blank_pop = grant[TOP] & (blank_count != 3'd0);
  assign blank_pop_loss = grant[TOP] & (blank_count == 3'd0) & blank_losing;
  assign blank_push = deskew_blank
                    & (~blank_losing | blank_pop_loss)
                    & ((blank_count != 3'd4) | blank_pop);
  assign blank_drop = deskew_blank & ~blank_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_times <= '0;
      blank_write <= '0;
      blank_read <= '0;
      blank_count <= '0;
    end else begin
      if (blank_push) begin
        blank_times[blank_write] <= packet_time;
        blank_write <= blank_write + 2'd1;
      end
      if (blank_pop) begin
        blank_read <= blank_read + 2'd1;
      end
      blank_count <= blank_count + 3'(blank_push) - 3'(blank_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_losing <= 1'b0;
      blank_loss_time <= '0;
      blank_loss_count <= '0;
    end else if (blank_pop_loss) begin
      blank_losing <= 1'b0;
    end else if (blank_drop) begin
      blank_losing <= 1'b1;
      if (!blank_losing) begin
        blank_loss_time <= packet_time;
        blank_loss_count <= 16'd1;
      end else if (blank_loss_count != 16'hffff) begin
        blank_loss_count <= blank_loss_count + 16'd1;
      end
    end
  end

  // Status records
  logic             status_pending;
  logic [2:0]       status_index;
  logic             status_accept;
  logic             status_advance;
  logic             status_clk;
  logic [3:0][55:0] status_lanes;
  logic [15:0]      status_bad_packets;
  logic [7:0]       status_dropped;
  logic [63:0]      status_record;

  assign status_accept = status_request & ~status_pending;
  assign status_advance = grant[TOP] & (blank_count == 3'd0) & ~blank_losing;

  trig_clock_gate u_status_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (status_accept),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_lanes <= '0;
      status_bad_packets <= '0;
      status_dropped <= '0;
    end else begin
      status_lanes <= lane_status;
      status_bad_packets <= bad_packets;
      status_dropped <= commands_dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_index <= '0;
    end else if (status_accept) begin
      status_pending <= 1'b1;
      status_index <= '0;
    end else if (status_advance) begin
      status_pending <= status_index != 3'd4;
      status_index <= status_index + 3'd1;
    end
  end

  always_comb begin
    status_record = {TOP_STATUS, 2'd0, status_bad_packets, status_dropped, 35'd0};
    for (int lane = 0; lane < 4; lane++) begin
      if (status_index == 3'(lane)) begin
        status_record = {LANE_STATUS, 2'(lane), status_lanes[lane], 3'd0};
      end
    end
  end

  // Blanking records, then their loss record, then status records
  logic [63:0] blank_record;
  logic [63:0] blank_loss_record;

  assign blank_record = {BLANKING, 2'd0, blank_times[blank_read], 8'h00, BLANK_CLOCKS, 19'd0};
  assign blank_loss_record = {LOSS, 2'd0, blank_loss_time, 8'h00, 10'd0, 1'b1, blank_loss_count};

  assign request[TOP] = (blank_count != 3'd0) | blank_losing | status_pending;
  assign offered[TOP] = (blank_count != 3'd0) ? blank_record
                      : blank_losing ? blank_loss_record
                      : status_record;

  // Link buffer
  logic [2:0]       link_write;
  logic [2:0]       link_read;
  logic [3:0]       link_count;
  logic [7:0][63:0] link_entries;
  logic             send;

  assign link_room = link_count != 4'd8;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_record;

    trig_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (move & (link_write == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_record <= '0;
      end else begin
        entry_record <= moved_record;
      end
    end

    assign link_entries[entry] = entry_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write <= '0;
      link_read <= '0;
      link_count <= '0;
    end else begin
      if (move) begin
        link_write <= link_write + 3'd1;
      end
      if (send) begin
        link_read <= link_read + 3'd1;
      end
      link_count <= link_count + 4'(move) - 4'(send);
    end
  end

  // Link state and credits
  // A credit counts only if it arrives while the link is up. A record is sent
  // only while rec_ready_i is still high, so rec_valid_o is never high while
  // rec_link_o is low.
  logic [2:0] ready_run;
  logic       link_next;
  logic       credit;
  logic [6:0] credits;

  assign link_next = rec_ready_i & (ready_run == 3'd7);
  assign send = rec_link_o & rec_ready_i & (credits != 7'd0) & (link_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_run <= '0;
      credit <= 1'b0;
      credits <= '0;
    end else begin
      if (!rec_ready_i) begin
        ready_run <= '0;
      end else if (ready_run != 3'd7) begin
        ready_run <= ready_run + 3'd1;
      end
      credit <= rec_credit_i & rec_link_o;
      credits <= link_next ? credits + 7'(credit) - 7'(send) : 7'd0;
    end
  end

  // Output registers
  // These clear synchronously, so that the clear reaches the ports on an
  // ordinary timed path. The data register's clock gate is open in reset.
  logic data_clk;

  trig_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rec_data_o <= '0;
    end else begin
      rec_data_o <= link_entries[link_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_o <= 1'b0;
      rec_link_o <= 1'b0;
    end else begin
      rec_valid_o <= send;
      rec_link_o <= link_next;
    end
  end

endmodule
