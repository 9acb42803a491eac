// Front-end pin registers, the transport stage to the lanes and the coarse time.
// Every lane input passes exactly two registers, so all lanes see the word of
// time T two cycles after it was presented.
module trig_fe_rx (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [511:0]         fe_ana_i,
  input  logic [767:0]         fe_dig_i,
  input  logic                 fe_valid_i,
  input  logic                 fe_cfg_i,

  output logic [23:0]          pin_time,
  output logic                 pin_valid,
  output logic                 pin_cfg,
  output logic [47:0]          config_word,
  output logic [191:0]         command_word,

  output logic [3:0][127:0]    lane_strobe,
  output logic [3:0][143:0]    lane_data,
  output logic [3:0]           lane_valid,
  output logic [3:0][7:0]      lane_time
);

  logic [511:0] analog_samples;
  logic [767:0] digital_samples;

  // Pin registers and coarse time
  // The time register holds the time of the word in the pin registers. It
  // leaves reset at -1, so the first word accepted after reset gets time 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analog_samples <= '0;
      digital_samples <= '0;
      pin_valid <= 1'b0;
      pin_cfg <= 1'b0;
      pin_time <= '1;
    end else begin
      analog_samples <= fe_ana_i;
      digital_samples <= fe_dig_i;
      pin_valid <= fe_valid_i;
      pin_cfg <= fe_cfg_i;
      pin_time <= pin_time + 24'd1;
    end
  end

  assign config_word = analog_samples[47:0];
  assign command_word = digital_samples[767:576];

  // Transport registers, one set per lane
  // keep stops synthesis from merging the lanes' equal valid and time copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_strobe <= '0;
      lane_data <= '0;
      lane_valid <= '0;
      lane_time <= {4{8'hfe}};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_strobe[lane] <= analog_samples[128*lane +: 128];
        lane_data[lane] <= digital_samples[144*lane +: 144];
        lane_valid[lane] <= pin_valid;
        lane_time[lane] <= pin_time[7:0];
      end
    end
  end

endmodule
