// ephraim-trig top: the front-end receiver, the configuration and command
// paths, the descriptor queue, four byte lanes, the trigger combiner and the
// credit link to the acquisition memory controller.
module ephraim_trig (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] fe_ana_i,
  input  logic [767:0] fe_dig_i,
  input  logic         fe_valid_i,
  input  logic         fe_cfg_i,

  output logic         trig_o,
  output logic [31:0]  trig_time_o,

  output logic         rec_valid_o,
  output logic [63:0]  rec_data_o,
  output logic         rec_link_o,
  input  logic         rec_credit_i,
  input  logic         rec_ready_i,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 16 to 19 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Reset
  // The output registers of the link and the trigger take it as a synchronous
  // clear, every other register as an asynchronous one.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  trig_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Front end
  logic [23:0]         pin_time;
  logic                pin_valid;
  logic                pin_cfg;
  logic [47:0]         config_word;
  logic [191:0]        command_word;
  logic [3:0][127:0]   lane_strobe;
  logic [3:0][143:0]   lane_data;
  logic [3:0]          lane_valid;
  logic [3:0][7:0]     lane_time;

  trig_fe_rx u_fe_rx (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .fe_ana_i     (fe_ana_i),
    .fe_dig_i     (fe_dig_i),
    .fe_valid_i   (fe_valid_i),
    .fe_cfg_i     (fe_cfg_i),
    .pin_time     (pin_time),
    .pin_valid    (pin_valid),
    .pin_cfg      (pin_cfg),
    .config_word  (config_word),
    .command_word (command_word),
    .lane_strobe  (lane_strobe),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_time    (lane_time)
  );

  // Configuration
  logic [3:0]  cfg_write;
  logic [2:0]  cfg_address;
  logic [23:0] cfg_data;
  logic        deskew_blank;
  logic        lane_apply;
  logic        command_realign;
  logic [23:0] packet_time;
  logic        status_request;
  logic [3:0]  lateness;
  logic [3:0]  lateness_after;
  logic [3:0]  command_lateness_next;
  logic [1:0]  control;
  logic [8:0]  command_deskew;
  logic [3:0]  burst;
  logic [9:0]  read_delay;
  logic [9:0]  write_delay;
  logic [15:0] bad_packets;

  trig_cfg_parser u_cfg_parser (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .pin_time        (pin_time),
    .pin_valid       (pin_valid),
    .pin_cfg         (pin_cfg),
    .config_word     (config_word),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .deskew_blank    (deskew_blank),
    .packet_time     (packet_time),
    .status_request  (status_request),
    .lane_apply      (lane_apply),
    .command_realign (command_realign),
    .lateness        (lateness),
    .lateness_after  (lateness_after),
    .command_lateness_next (command_lateness_next),
    .control         (control),
    .command_deskew  (command_deskew),
    .burst           (burst),
    .read_delay      (read_delay),
    .write_delay     (write_delay),
    .bad_packets     (bad_packets)
  );

  // Commands and descriptors
  logic [31:0] command_record;
  logic [6:0]  command_clock;
  logic [7:0]  commands_dropped;
  logic [23:0]      matcher_time;
  logic [3:0][7:0]  dsc_time;
  logic [3:0][31:0] dsc_desc;

  trig_cmd_decoder u_cmd_decoder (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .command_word     (command_word),
    .command_valid    (pin_valid),
    .command_time     (pin_time[6:0]),
    .command_deskew   (command_deskew),
    .burst            (burst),
    .read_delay       (read_delay),
    .write_delay      (write_delay),
    .record           (command_record),
    .record_clock     (command_clock),
    .commands_dropped (commands_dropped)
  );

  trig_desc_queue u_desc_queue (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .record       (command_record),
    .record_clock (command_clock),
    .realign      (command_realign),
    .pin_time     (pin_time),
    .lateness     (lateness),
    .lateness_after (lateness_after),
    .command_lateness_next (command_lateness_next),
    .lane_apply   (lane_apply),
    .matcher_time (matcher_time),
    .lane_time    (dsc_time),
    .lane_desc    (dsc_desc)
  );

  // Lanes
  logic [3:0]      vio_record;
  // The lanes' blanking state is not needed at the top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]      vio_blank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]      vio_valid;
  logic [3:0]      vio_unresolved;
  logic [3:0][1:0] vio_checked;
  logic [3:0][1:0] vio_edges;
  logic [3:0]      vio_write;
  logic [3:0][9:0] vio_offset;
  logic [3:0][9:0] vio_edge;
  logic [3:0][8:0] vio_lines;
  logic [3:0]      vio_lines_known;

  trig_lane u_lane0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .smp_strobe_i      (lane_strobe[0]),
    .smp_data_i        (lane_data[0]),
    .smp_valid_i       (lane_valid[0]),
    .smp_time_i        (lane_time[0]),
    .dsc_time_i        (dsc_time[0]),
    .dsc_desc_i        (dsc_desc[0]),
    .dsc_blank_i       (lane_apply),
    .cfg_write_i       (cfg_write[0]),
    .cfg_address_i     (cfg_address),
    .cfg_data_i        (cfg_data),
    .vio_record_o      (vio_record[0]),
    .vio_blank_o       (vio_blank[0]),
    .vio_valid_o       (vio_valid[0]),
    .vio_unresolved_o  (vio_unresolved[0]),
    .vio_checked_o     (vio_checked[0]),
    .vio_edges_o       (vio_edges[0]),
    .vio_write_o       (vio_write[0]),
    .vio_offset_o      (vio_offset[0]),
    .vio_edge_o        (vio_edge[0]),
    .vio_lines_o       (vio_lines[0]),
    .vio_lines_known_o (vio_lines_known[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  trig_lane u_lane1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .smp_strobe_i      (lane_strobe[1]),
    .smp_data_i        (lane_data[1]),
    .smp_valid_i       (lane_valid[1]),
    .smp_time_i        (lane_time[1]),
    .dsc_time_i        (dsc_time[1]),
    .dsc_desc_i        (dsc_desc[1]),
    .dsc_blank_i       (lane_apply),
    .cfg_write_i       (cfg_write[1]),
    .cfg_address_i     (cfg_address),
    .cfg_data_i        (cfg_data),
    .vio_record_o      (vio_record[1]),
    .vio_blank_o       (vio_blank[1]),
    .vio_valid_o       (vio_valid[1]),
    .vio_unresolved_o  (vio_unresolved[1]),
    .vio_checked_o     (vio_checked[1]),
    .vio_edges_o       (vio_edges[1]),
    .vio_write_o       (vio_write[1]),
    .vio_offset_o      (vio_offset[1]),
    .vio_edge_o        (vio_edge[1]),
    .vio_lines_o       (vio_lines[1]),
    .vio_lines_known_o (vio_lines_known[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  trig_lane u_lane2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .smp_strobe_i      (lane_strobe[2]),
    .smp_data_i        (lane_data[2]),
    .smp_valid_i       (lane_valid[2]),
    .smp_time_i        (lane_time[2]),
    .dsc_time_i        (dsc_time[2]),
    .dsc_desc_i        (dsc_desc[2]),
    .dsc_blank_i       (lane_apply),
    .cfg_write_i       (cfg_write[2]),
    .cfg_address_i     (cfg_address),
    .cfg_data_i        (cfg_data),
    .vio_record_o      (vio_record[2]),
    .vio_blank_o       (vio_blank[2]),
    .vio_valid_o       (vio_valid[2]),
    .vio_unresolved_o  (vio_unresolved[2]),
    .vio_checked_o     (vio_checked[2]),
    .vio_edges_o       (vio_edges[2]),
    .vio_write_o       (vio_write[2]),
    .vio_offset_o      (vio_offset[2]),
    .vio_edge_o        (vio_edge[2]),
    .vio_lines_o       (vio_lines[2]),
    .vio_lines_known_o (vio_lines_known[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  trig_lane u_lane3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .smp_strobe_i      (lane_strobe[3]),
    .smp_data_i        (lane_data[3]),
    .smp_valid_i       (lane_valid[3]),
    .smp_time_i        (lane_time[3]),
    .dsc_time_i        (dsc_time[3]),
    .dsc_desc_i        (dsc_desc[3]),
    .dsc_blank_i       (lane_apply),
    .cfg_write_i       (cfg_write[3]),
    .cfg_address_i     (cfg_address),
    .cfg_data_i        (cfg_data),
    .vio_record_o      (vio_record[3]),
    .vio_blank_o       (vio_blank[3]),
    .vio_valid_o       (vio_valid[3]),
    .vio_unresolved_o  (vio_unresolved[3]),
    .vio_checked_o     (vio_checked[3]),
    .vio_edges_o       (vio_edges[3]),
    .vio_write_o       (vio_write[3]),
    .vio_offset_o      (vio_offset[3]),
    .vio_edge_o        (vio_edge[3]),
    .vio_lines_o       (vio_lines[3]),
    .vio_lines_known_o (vio_lines_known[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The top's own chains are inserted by the flow
  assign scan_out[19:16] = 4'd0;

  // Trigger and records
  logic [3:0]       lane_record_valid;
  logic [3:0][59:0] lane_record;
  logic [3:0][55:0] lane_status;

  trig_combiner u_combiner (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .control           (control),
    .matcher_time      (matcher_time),
    .vio_record        (vio_record),
    .vio_valid         (vio_valid),
    .vio_unresolved    (vio_unresolved),
    .vio_checked       (vio_checked),
    .vio_edges         (vio_edges),
    .vio_write         (vio_write),
    .vio_offset        (vio_offset),
    .vio_edge          (vio_edge),
    .vio_lines         (vio_lines),
    .vio_lines_known   (vio_lines_known),
    .trig_o            (trig_o),
    .trig_time_o       (trig_time_o),
    .lane_record_valid (lane_record_valid),
    .lane_record       (lane_record),
    .lane_status       (lane_status)
  );

  trig_link_tx u_link_tx (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .lane_record_valid (lane_record_valid),
    .lane_record       (lane_record),
    .deskew_blank      (deskew_blank),
    .packet_time       (packet_time),
    .status_request    (status_request),
    .lane_status       (lane_status),
    .bad_packets       (bad_packets),
    .commands_dropped  (commands_dropped),
    .rec_ready_i       (rec_ready_i),
    .rec_credit_i      (rec_credit_i),
    .rec_valid_o       (rec_valid_o),
    .rec_data_o        (rec_data_o),
    .rec_link_o        (rec_link_o)
  );

endmodule
