// One byte lane: input registers, lane registers, the strobe edge finder and
// data encoder, the strobe and data queues, and the matcher. Both streams are
// queued by corrected time and read back at the common matcher time, so the
// matcher sees strobe record C with data records C - 2 to C + 1 in the cycle
// in which dsc_time_i is C + 3, whatever the deskew of each stream.
//
// Cycle budget for the word of records C and C + 1 (C even), counted in
// dsc_time_i, for a stream of whole-clock deskew dc = L. A stream with a
// smaller dc reaches its queue earlier and waits longer.
//
//   dsc_time_i  step
//   C - 9       input word C + dc + 2 at smp_strobe_i and smp_data_i
//   C - 8       input word C + dc + 2 in the input registers
//   C - 5       data record C + 1 at the encoder output (3 cycles), a read cycle
//   C - 4       data word written from the write buffer
//   C - 1       data word read, one word ahead of the strobe queue
//   C           strobe record C + 1 at the edge finder output (8 cycles at most),
//               strobe word written straight from it
//   C + 1       strobe word read
//   C + 2       SRAM read data into the read registers
//   C + 3       matcher gets strobe record C and data records C - 2 to C + 1
//   C + 4       matcher gets strobe record C + 1 and data records C - 1 to C + 2
//   C + 6       vio_ outputs of record C
//
// The data path keeps two cycles of margin. The strobe path has none when the
// edge finder takes its full 8 cycles.
//
// STROBE_DESKEW and DATA_DESKEW take effect only in the cycle after
// dsc_blank_i, which the top raises well after the write, so that every
// record that the matcher began before it keeps the old alignment.
module trig_lane #(
  parameter int ENGINES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] smp_strobe_i,
  input  logic [143:0] smp_data_i,
  input  logic         smp_valid_i,
  input  logic [7:0]   smp_time_i,

  input  logic [7:0]   dsc_time_i,
  input  logic [31:0]  dsc_desc_i,
  input  logic         dsc_blank_i,

  input  logic         cfg_write_i,
  input  logic [2:0]   cfg_address_i,
  // No lane register uses bits 23 to 16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  cfg_data_i,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         vio_record_o,
  output logic         vio_blank_o,
  output logic         vio_valid_o,
  output logic         vio_unresolved_o,
  output logic [1:0]   vio_checked_o,
  output logic [1:0]   vio_edges_o,
  output logic         vio_write_o,
  output logic [9:0]   vio_offset_o,
  output logic [9:0]   vio_edge_o,
  output logic [8:0]   vio_lines_o,
  output logic         vio_lines_known_o,

  // test_mode and scan_in serve only the scan chains that the flow inserts
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Input registers
  logic [127:0] strobe_samples;
  logic [143:0] data_samples;
  logic         samples_valid;
  logic [7:0]   samples_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_samples <= '0;
      data_samples <= '0;
      samples_valid <= 1'b0;
      samples_time <= '0;
    end else begin
      strobe_samples <= smp_strobe_i;
      data_samples <= smp_data_i;
      samples_valid <= smp_valid_i;
      samples_time <= smp_time_i;
    end
  end

  // Lane registers
  localparam logic [2:0] THRESHOLD = 3'd0;
  localparam logic [2:0] STROBE_DESKEW = 3'd1;
  localparam logic [2:0] DATA_DESKEW = 3'd2;
  localparam logic [2:0] WRITE_WINDOW = 3'd3;
  localparam logic [2:0] READ_WINDOW = 3'd4;
  localparam logic [2:0] PREAMBLE = 3'd5;
  localparam logic [2:0] LANE_CONTROL = 3'd6;
  localparam logic [2:0] CK_PERIOD = 3'd7;

  localparam logic signed [12:0] STROBE_DESKEW_LIMIT = 13'sd3520;
  localparam logic signed [8:0] DATA_DESKEW_LIMIT = 9'sd220;

  logic               config_clk;
  logic [15:0]        threshold;
  logic signed [12:0] strobe_deskew;
  logic signed [8:0]  data_deskew;
  logic [15:0]        write_window;
  logic [15:0]        read_window;
  logic [5:0]         preamble_length;
  logic               lane_enable;
  logic [9:0]         ck_period;

  trig_clock_gate u_config_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_write_i),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  logic signed [12:0] strobe_deskew_written;
  logic signed [8:0]  data_deskew_written;

  always_comb begin
    strobe_deskew_written = cfg_data_i[12:0];
    if (strobe_deskew_written > STROBE_DESKEW_LIMIT) begin
      strobe_deskew_written = STROBE_DESKEW_LIMIT;
    end else if (strobe_deskew_written < -STROBE_DESKEW_LIMIT) begin
      strobe_deskew_written = -STROBE_DESKEW_LIMIT;
    end

    data_deskew_written = cfg_data_i[8:0];
    if (data_deskew_written > DATA_DESKEW_LIMIT) begin
      data_deskew_written = DATA_DESKEW_LIMIT;
    end else if (data_deskew_written < -DATA_DESKEW_LIMIT) begin
      data_deskew_written = -DATA_DESKEW_LIMIT;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      strobe_deskew <= '0;
      data_deskew <= '0;
      write_window <= '0;
      read_window <= '0;
      preamble_length <= '0;
      lane_enable <= 1'b0;
      ck_period <= '0;
    end else if (cfg_write_i) begin
      case (cfg_address_i)
        THRESHOLD:     threshold <= cfg_data_i[15:0];
        STROBE_DESKEW: strobe_deskew <= strobe_deskew_written;
        DATA_DESKEW:   data_deskew <= data_deskew_written;
        WRITE_WINDOW:  write_window <= cfg_data_i[15:0];
        READ_WINDOW:   read_window <= cfg_data_i[15:0];
        PREAMBLE:      preamble_length <= cfg_data_i[5:0];
        LANE_CONTROL:  lane_enable <= cfg_data_i[0];
        CK_PERIOD:     ck_period <= cfg_data_i[9:0];
        default:       ;
      endcase
    end
  end

  // Deskew in use
  logic signed [12:0] strobe_deskew_applied;
  logic signed [8:0]  data_deskew_applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_deskew_applied <= '0;
      data_deskew_applied <= '0;
    end else if (dsc_blank_i) begin
      strobe_deskew_applied <= strobe_deskew;
      data_deskew_applied <= data_deskew;
    end
  end

  // Lane clock gate
  // The matcher and queues keep their clock for 8 cycles after the lane
  // enable clears, so that the matcher's outputs flush to zero. The clock
  // also runs in a cycle with dsc_blank_i and while the matcher blanks, so
  // that vio_blank_o keeps its rules in a disabled lane. The
  // matcher's descriptor list and the presented time stay on clk, so that a
  // disabled lane still takes in every command.
  logic [3:0] flush_count;
  logic       lane_clock_enable;
  logic       lane_clk;
  logic       blank_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (lane_enable) begin
      flush_count <= 4'd8;
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  assign lane_clock_enable = lane_enable | (flush_count != 4'd0) | dsc_blank_i | vio_blank_o | blank_open;

  trig_clock_gate u_lane_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Read data clock
  // Both queues read in the cycles in which dsc_time_i is odd. The read data
  // registers and the data window load in the cycle after, on a clock of
  // their own, so the late SRAM data meet no load multiplexer. present_even
  // copies the queues' own read_cycle registers, so that its fanout of 416
  // presentation multiplexers stays off the SRAM control pins.
  logic present_even;
  logic read_data_due;
  logic read_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      present_even <= 1'b0;
      read_data_due <= 1'b0;
    end else begin
      present_even <= ~dsc_time_i[0];
      read_data_due <= present_even;
    end
  end

  trig_clock_gate u_read_gate (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .enable    (read_data_due),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Strobe path
  logic        strobe_record_write;
  // The queues index by bits 6 to 0 of the record time
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  strobe_record_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] strobe_record;
  logic [8:0]  strobe_deskew_samples;

  assign strobe_deskew_samples = 9'(strobe_deskew_applied >>> 4);

  lane_edge_finder #(
    .ENGINES (ENGINES)
  ) u_edge_finder (
    .clk             (clk),
    .rst_n           (rst_n),
    .samples         (strobe_samples),
    .samples_valid   (samples_valid),
    .samples_time    (samples_time),
    .threshold_high  (threshold[7:0]),
    .threshold_low   (threshold[15:8]),
    .preamble_length (preamble_length),
    .deskew_samples  (strobe_deskew_samples),
    .record_write    (strobe_record_write),
    .record_time     (strobe_record_time),
    .record          (strobe_record)
  );

  // Data path
  logic        data_record_write;
  // The queues index by bits 6 to 0 of the record time
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  data_record_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [95:0] data_record;

  lane_data_encoder u_data_encoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .samples        (data_samples),
    .samples_valid  (samples_valid),
    .samples_time   (samples_time),
    .deskew_samples (data_deskew_applied),
    .record_write   (data_record_write),
    .record_time    (data_record_time),
    .record         (data_record)
  );

  // Strobe queue
  logic        strobe_ram_enable;
  logic        strobe_ram_write;
  logic [5:0]  strobe_ram_address;
  logic [63:0] strobe_ram_write_data;
  logic [63:0] strobe_ram_read_data;
  logic [63:0] strobe_word;

  lane_queue #(
    .RECORD_WIDTH (32),
    .READ_AHEAD   (0)
  ) u_strobe_queue (
    .clk            (lane_clk),
    .read_clk       (read_clk),
    .rst_n          (rst_n),
    .record_write   (strobe_record_write),
    .record_time    (strobe_record_time[6:0]),
    .record         (strobe_record),
    .read_time      (dsc_time_i[6:0]),
    .ram_enable     (strobe_ram_enable),
    .ram_write      (strobe_ram_write),
    .ram_address    (strobe_ram_address),
    .ram_write_data (strobe_ram_write_data),
    .ram_read_data  (strobe_ram_read_data),
    .read_word      (strobe_word)
  );

  trig_sram64x64 u_strobe_ram (
    .clk        (lane_clk),
    .enable     (strobe_ram_enable),
    .write      (strobe_ram_write),
    .address    (strobe_ram_address),
    .write_data (strobe_ram_write_data),
    .read_data  (strobe_ram_read_data)
  );

  // Data queue
  logic         data_ram_enable;
  logic         data_ram_write;
  logic [5:0]   data_ram_address;
  logic [191:0] data_ram_write_data;
  logic [191:0] data_ram_read_data;
  logic [191:0] data_word_newest;

  lane_queue #(
    .RECORD_WIDTH (96),
    .READ_AHEAD   (1)
  ) u_data_queue (
    .clk            (lane_clk),
    .read_clk       (read_clk),
    .rst_n          (rst_n),
    .record_write   (data_record_write),
    .record_time    (data_record_time[6:0]),
    .record         (data_record),
    .read_time      (dsc_time_i[6:0]),
    .ram_enable     (data_ram_enable),
    .ram_write      (data_ram_write),
    .ram_address    (data_ram_address),
    .ram_write_data (data_ram_write_data),
    .ram_read_data  (data_ram_read_data),
    .read_word      (data_word_newest)
  );

  trig_sram64x64 u_data_ram0 (
    .clk        (lane_clk),
    .enable     (data_ram_enable),
    .write      (data_ram_write),
    .address    (data_ram_address),
    .write_data (data_ram_write_data[63:0]),
    .read_data  (data_ram_read_data[63:0])
  );

  trig_sram64x64 u_data_ram1 (
    .clk        (lane_clk),
    .enable     (data_ram_enable),
    .write      (data_ram_write),
    .address    (data_ram_address),
    .write_data (data_ram_write_data[127:64]),
    .read_data  (data_ram_read_data[127:64])
  );

  trig_sram64x64 u_data_ram2 (
    .clk        (lane_clk),
    .enable     (data_ram_enable),
    .write      (data_ram_write),
    .address    (data_ram_address),
    .write_data (data_ram_write_data[191:128]),
    .read_data  (data_ram_read_data[191:128])
  );

  // Data window
  // The newest word holds records C + 2 and C + 3 when strobe record C (even)
  // is presented, so the two words before it cover C - 2 to C + 1.
  logic [191:0] data_word_middle;
  logic [191:0] data_word_oldest;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word_middle <= '0;
      data_word_oldest <= '0;
    end else begin
      data_word_middle <= data_word_newest;
      data_word_oldest <= data_word_middle;
    end
  end

  // Records presented to the matcher
  // An even record is presented while dsc_time_i is odd.
  logic         presented_valid;
  logic [7:0]   presented_time;
  logic [31:0]  presented_strobe;
  logic [383:0] presented_data;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      presented_valid <= 1'b0;
    end else if (read_data_due) begin
      presented_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presented_time <= '0;
    end else begin
      presented_time <= dsc_time_i - 8'd2;
    end
  end

  always_comb begin
    if (present_even) begin
      presented_strobe = strobe_word[31:0];
      presented_data = {data_word_middle, data_word_oldest};
    end else begin
      presented_strobe = strobe_word[63:32];
      presented_data = {data_word_newest[95:0], data_word_middle, data_word_oldest[191:96]};
    end
  end

  // Matcher
  lane_matcher u_matcher (
    .clk              (lane_clk),
    .descriptor_clk   (clk),
    .rst_n            (rst_n),
    .record_valid     (presented_valid),
    .record_time      (presented_time),
    .strobe_record    (presented_strobe),
    .data_records     (presented_data),
    .dsc_time         (dsc_time_i),
    .dsc_desc         (dsc_desc_i),
    .dsc_blank        (dsc_blank_i),
    .previous_sample_time (samples_time),
    .lane_enable      (lane_enable),
    .strobe_fraction  (strobe_deskew_applied[3:0]),
    .write_setup      (write_window[7:0]),
    .write_hold       (write_window[15:8]),
    .read_setup       (read_window[7:0]),
    .read_hold        (read_window[15:8]),
    .ck_period        (ck_period),
    .vio_record       (vio_record_o),
    .vio_blank        (vio_blank_o),
    .blank_open       (blank_open),
    .vio_valid        (vio_valid_o),
    .vio_unresolved   (vio_unresolved_o),
    .vio_checked      (vio_checked_o),
    .vio_edges        (vio_edges_o),
    .vio_write        (vio_write_o),
    .vio_offset       (vio_offset_o),
    .vio_edge         (vio_edge_o),
    .vio_lines        (vio_lines_o),
    .vio_lines_known  (vio_lines_known_o)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
