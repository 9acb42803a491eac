// Configuration packets from marked idle words, the top register file and the
// lane write strobes. A packet in the pin registers is checked in one stage,
// decoded in the next and sent from the output registers, so a packet
// presented in cycle n reaches the lanes and the register file in cycle n + 4,
// and the new values are in use from cycle n + 5. Deskew values are the
// exception: a deskew packet raises lane_apply in cycle n + 20, and every
// deskew value written by then takes effect in the lanes and the command
// decoder from the next cycle. The largest lateness of the applied values
// moves the matcher time 13 cycles after the apply, once the lanes have
// started to blank.
module trig_cfg_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] pin_time,
  input  logic        pin_valid,
  input  logic        pin_cfg,
  input  logic [47:0] config_word,

  output logic [3:0]  cfg_write,
  output logic [2:0]  cfg_address,
  output logic [23:0] cfg_data,
  output logic        deskew_blank,
  output logic [23:0] packet_time,
  output logic        status_request,
  output logic        lane_apply,
  output logic        command_realign,

  output logic [3:0]  lateness,
  output logic [3:0]  lateness_after,
  output logic [3:0]  command_lateness_next,

  output logic [1:0]  control,
  output logic [8:0]  command_deskew,
  output logic [3:0]  burst,
  output logic [9:0]  read_delay,
  output logic [9:0]  write_delay,
  output logic [15:0] bad_packets
);

  localparam logic [15:0] KEY = 16'h5ac3;

  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] COMMAND_DESKEW = 8'h01;
  localparam logic [7:0] LATENCY        = 8'h02;
  localparam logic [7:0] CK_PERIOD      = 8'h03;
  localparam logic [7:0] BURST          = 8'h04;
  localparam logic [7:0] STATUS_REQUEST = 8'h05;

  localparam logic [2:0] STROBE_DESKEW = 3'd1;
  localparam logic [2:0] DATA_DESKEW   = 3'd2;

  // Whole-clock lateness max(0, dc), clamped to 13 like the deskew itself.
  // The strobe's dc is bits [12:8] of its fine deskew, the others' bits [8:4]
  // of their deskew in samples.
  function automatic logic [3:0] lateness_of(input logic       negative,
                                             input logic [3:0] clocks);
    if (negative) begin
      return 4'd0;
    end
    if (clocks > 4'd13) begin
      return 4'd13;
    end
    return clocks;
  endfunction

  function automatic logic [8:0] clamp_samples(input logic [8:0] deskew);
    if ($signed(deskew) > 9'sd220) begin
      return 9'd220;
    end
    if ($signed(deskew) < -9'sd220) begin
      return 9'h124;
    end
    return deskew;
  endfunction

  // Packet check and decode
  logic       packet;
  logic       accepted;
  logic [7:0] address;
  logic [3:0] lane_select;

  assign packet = pin_cfg & ~pin_valid;
  assign accepted = packet & (config_word[47:32] == KEY);
  assign address = config_word[31:24];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] = ~address[3]
                        & ((address[7:4] == 4'(lane + 1)) | (address[7:4] == 4'h5));
    end
  end

  logic        checked_valid;
  logic [7:0]  checked_address;
  logic [23:0] checked_data;
  logic [23:0] checked_time;
  logic [3:0]  checked_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_address <= '0;
      checked_data <= '0;
      checked_time <= '0;
      checked_lanes <= '0;
      bad_packets <= '0;
    end else begin
      checked_valid <= accepted;
      if (accepted) begin
        checked_address <= address;
        checked_data <= config_word[23:0];
        checked_time <= pin_time;
        checked_lanes <= lane_select;
      end
      if (packet & ~accepted) begin
        bad_packets <= bad_packets + 16'd1;
      end
    end
  end

  // Decode
  logic        decoded_valid;
  logic [3:0]  decoded_lanes;
  logic [2:0]  decoded_register;
  logic [23:0] decoded_data;
  logic [23:0] decoded_time;
  logic        decoded_deskew;
  logic        decoded_status;
  logic        decoded_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_lanes <= '0;
      decoded_register <= '0;
      decoded_data <= '0;
      decoded_time <= '0;
      decoded_deskew <= 1'b0;
      decoded_status <= 1'b0;
      decoded_top <= 1'b0;
    end else begin
      decoded_valid <= checked_valid;
      if (checked_valid) begin
        decoded_lanes <= checked_lanes;
        decoded_register <= checked_address[2:0];
        decoded_data <= checked_data;
        decoded_time <= checked_time;
        decoded_deskew <= (checked_address == COMMAND_DESKEW)
                        | ((checked_lanes != 4'd0)
                           & ((checked_address[2:0] == STROBE_DESKEW)
                              | (checked_address[2:0] == DATA_DESKEW)));
        decoded_status <= checked_address == STATUS_REQUEST;
        decoded_top <= checked_address < STATUS_REQUEST;
      end
    end
  end

  // Lane writes, blanking and requests
  logic top_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_address <= '0;
      cfg_data <= '0;
      packet_time <= '0;
      deskew_blank <= 1'b0;
      status_request <= 1'b0;
      top_write <= 1'b0;
    end else begin
      cfg_write <= decoded_valid ? decoded_lanes : 4'd0;
      if (decoded_valid) begin
        cfg_address <= decoded_register;
        cfg_data <= decoded_data;
        packet_time <= decoded_time;
      end
      deskew_blank <= decoded_valid & decoded_deskew;
      status_request <= decoded_valid & decoded_status;
      top_write <= decoded_valid & decoded_top;
    end
  end

  // Lateness of every written stream
  // Taken on the same edge as the lane registers, so that an apply sees
  // exactly the values that the lanes hold.
  logic [3:0][3:0] strobe_late;
  logic [3:0][3:0] data_late;
  logic [3:0]      command_late;
  logic [3:0][3:0] strobe_late_next;
  logic [3:0][3:0] data_late_next;
  logic [3:0]      command_late_next;

  always_comb begin
    strobe_late_next = strobe_late;
    data_late_next = data_late;
    command_late_next = command_late;
    for (int lane = 0; lane < 4; lane++) begin
      if (cfg_write[lane] & (cfg_address == STROBE_DESKEW)) begin
        strobe_late_next[lane] = lateness_of(cfg_data[12], cfg_data[11:8]);
      end
      if (cfg_write[lane] & (cfg_address == DATA_DESKEW)) begin
        data_late_next[lane] = lateness_of(cfg_data[8], cfg_data[7:4]);
      end
    end
    if (top_write & (cfg_address == COMMAND_DESKEW[2:0])) begin
      command_late_next = lateness_of(cfg_data[8], cfg_data[7:4]);
    end
  end

  // Largest lateness
  // Each stream's lateness is compared with every step, the steps are ORed
  // over the nine streams and the resulting thermometer code is encoded. It
  // is formed from the values being written and registered beside them, so
  // that the descriptor queue's times start from a register.
  logic [12:0] late_above;
  logic [3:0]  largest_next;
  logic [3:0]  largest;

  always_comb begin
    late_above = '0;
    for (int step = 0; step < 13; step++) begin
      late_above[step] = command_late_next > 4'(step);
      for (int lane = 0; lane < 4; lane++) begin
        late_above[step] = late_above[step]
                         | (strobe_late_next[lane] > 4'(step))
                         | (data_late_next[lane] > 4'(step));
      end
    end
    largest_next = '0;
    for (int step = 0; step < 13; step++) begin
      if (late_above[step]) begin
        largest_next = 4'(step + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_late <= '0;
      data_late <= '0;
      command_late <= '0;
      largest <= '0;
    end else begin
      strobe_late <= strobe_late_next;
      data_late <= data_late_next;
      command_late <= command_late_next;
      largest <= largest_next;
    end
  end

  // Deskew apply and matcher step
  // The apply comes 16 cycles after the write, so that every strobe record
  // that the matcher has begun before it is reported with the old values
  // whatever L is. The matcher time follows 13 cycles later, when the lanes
  // blank every record that the step repeats or skips and the outputs of
  // the step cycle itself.
  localparam int APPLY_DELAY = 16;
  localparam int STEP_DELAY = 11;

  logic [APPLY_DELAY-1:0] apply_delay;
  logic [STEP_DELAY-1:0]  step_delay;
  logic [3:0]             target_lateness;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_delay <= '0;
      step_delay <= '0;
      target_lateness <= '0;
      lateness <= '0;
    end else begin
      apply_delay <= {apply_delay[APPLY_DELAY-2:0], deskew_blank};
      step_delay <= {step_delay[STEP_DELAY-2:0], lane_apply};
      if (lane_apply) begin
        target_lateness <= largest;
      end
      if (step_delay[STEP_DELAY-1]) begin
        lateness <= target_lateness;
      end
    end
  end

  assign lane_apply = apply_delay[APPLY_DELAY-1];

  // L two cycles ahead, for the descriptor queue's registered times
  logic [3:0] lateness_next;

  assign lateness_next = step_delay[STEP_DELAY-1] ? target_lateness : lateness;
  assign lateness_after = step_delay[STEP_DELAY-2] ? (lane_apply ? largest : target_lateness) : lateness_next;

  // Register file
  logic       register_clk;
  logic [8:0] command_written;
  logic [3:0] cas_latency;
  logic [3:0] write_latency;
  logic [9:0] ck_period;

  trig_clock_gate u_register_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (top_write),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // The burst delays are computed from the value being written and the
  // current value of the other operand, so back-to-back writes of LATENCY
  // and CK_PERIOD give the right product.
  logic [3:0]  cas_latency_next;
  logic [3:0]  write_latency_next;
  logic [9:0]  ck_period_next;
  logic [9:0]  read_delay_next;
  logic [9:0]  write_delay_next;

  always_comb begin
    cas_latency_next = cas_latency;
    write_latency_next = write_latency;
    ck_period_next = ck_period;
    if (cfg_address == LATENCY[2:0]) begin
      cas_latency_next = cfg_data[3:0];
      write_latency_next = cfg_data[7:4];
    end
    if (cfg_address == CK_PERIOD[2:0]) begin
      ck_period_next = cfg_data[9:0];
    end
    read_delay_next = 10'((14'(cas_latency_next) * 14'(ck_period_next) + 14'd8) >> 4);
    write_delay_next = 10'((14'(write_latency_next) * 14'(ck_period_next) + 14'd8) >> 4);
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      command_written <= '0;
      cas_latency <= '0;
      write_latency <= '0;
      ck_period <= '0;
      burst <= '0;
      read_delay <= '0;
      write_delay <= '0;
    end else begin
      if (cfg_address == CONTROL[2:0]) begin
        control <= cfg_data[1:0];
      end
      if (cfg_address == COMMAND_DESKEW[2:0]) begin
        command_written <= clamp_samples(cfg_data[8:0]);
      end
      if (cfg_address == BURST[2:0]) begin
        burst <= cfg_data[3:0];
      end
      cas_latency <= cas_latency_next;
      write_latency <= write_latency_next;
      ck_period <= ck_period_next;
      read_delay <= read_delay_next;
      write_delay <= write_delay_next;
    end
  end

  // Command deskew in use
  // A change of the applied value marks the first descriptor record of the
  // new alignment, which leaves the command decoder four cycles later. The
  // descriptor time follows the new lateness from the same cycle as the
  // decoder.
  logic [3:0] realign_delay;
  logic [3:0] command_lateness;

  assign command_lateness_next = lane_apply ? command_late : command_lateness;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_deskew <= '0;
      command_lateness <= '0;
      realign_delay <= '0;
    end else begin
      command_lateness <= command_lateness_next;
      if (lane_apply) begin
        command_deskew <= command_written;
      end
      realign_delay <= {realign_delay[2:0], lane_apply & (command_written != command_deskew)};
    end
  end

  assign command_realign = realign_delay[3];

endmodule
