// Lane results into the trigger, the lane records for the credit link and
// the lanes' status counters. The lane outputs are registered once for
// transport and tagged with their strobe record's clock, which is the matcher
// time less 6. One stage then picks the earliest violation over the lanes
// (the lowest lane on a tie) and forms each lane's record, and the trigger
// register adds the coarse time.
module trig_combiner (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       control,
  input  logic [23:0]      matcher_time,

  input  logic [3:0]       vio_record,
  input  logic [3:0]       vio_valid,
  input  logic [3:0]       vio_unresolved,
  input  logic [3:0][1:0]  vio_checked,
  input  logic [3:0][1:0]  vio_edges,
  input  logic [3:0]       vio_write,
  // A transition lies half a sample before a sample, at 16*j - 8 fine units,
  // so the low three offset bits are always zero. The lane ties them, and
  // they are not taken in here, where they would start untimed paths.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][9:0]  vio_offset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][9:0]  vio_edge,
  input  logic [3:0][8:0]  vio_lines,
  input  logic [3:0]       vio_lines_known,

  output logic             trig_o,
  output logic [31:0]      trig_time_o,

  output logic [3:0]       lane_record_valid,
  output logic [3:0][59:0] lane_record,
  output logic [3:0][55:0] lane_status
);

  // Transport registers
  logic [3:0]      result_record;
  logic [3:0]      result_valid;
  logic [3:0]      result_unresolved;
  logic [3:0][1:0] result_checked;
  logic [3:0][1:0] result_edges;
  logic [3:0]      result_write;
  logic [3:0][9:0] result_offset;
  logic [3:0][9:0] result_edge;
  logic [3:0][8:0] result_lines;
  logic [3:0]      result_lines_known;
  logic [23:0]     result_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_record <= '0;
      result_valid <= '0;
      result_unresolved <= '0;
      result_checked <= '0;
      result_edges <= '0;
      result_write <= '0;
      result_offset <= '0;
      result_edge <= '0;
      result_lines <= '0;
      result_lines_known <= '0;
      result_clock <= '0;
    end else begin
      result_record <= vio_record;
      result_valid <= vio_valid;
      result_unresolved <= vio_unresolved;
      result_checked <= vio_checked;
      result_edges <= vio_edges;
      result_write <= vio_write;
      for (int lane = 0; lane < 4; lane++) begin
        result_offset[lane] <= {vio_offset[lane][9:3], 3'b000};
      end
      result_edge <= vio_edge;
      result_lines <= vio_lines;
      result_lines_known <= vio_lines_known;
      result_clock <= matcher_time - 24'd6;
    end
  end

  // Earliest violation
  logic       pair_low_valid;
  logic       pair_low_lane;
  logic [9:0] pair_low_offset;
  logic       pair_high_valid;
  logic       pair_high_lane;
  logic [9:0] pair_high_offset;
  logic       take_high;
  logic [9:0] earliest_offset;

  always_comb begin
    pair_low_lane = result_valid[1]
                  & (~result_valid[0] | ($signed(result_offset[1]) < $signed(result_offset[0])));
    pair_low_valid = result_valid[0] | result_valid[1];
    pair_low_offset = pair_low_lane ? result_offset[1] : result_offset[0];
    pair_high_lane = result_valid[3]
                   & (~result_valid[2] | ($signed(result_offset[3]) < $signed(result_offset[2])));
    pair_high_valid = result_valid[2] | result_valid[3];
    pair_high_offset = pair_high_lane ? result_offset[3] : result_offset[2];
    take_high = pair_high_valid
              & (~pair_low_valid | ($signed(pair_high_offset) < $signed(pair_low_offset)));
    earliest_offset = take_high ? pair_high_offset : pair_low_offset;
  end

  logic        hit;
  logic [9:0]  hit_offset;
  logic [23:0] hit_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      hit_offset <= '0;
      hit_clock <= '0;
    end else begin
      hit <= control[0] & (|result_valid);
      hit_offset <= earliest_offset;
      hit_clock <= result_clock;
    end
  end

  // Trigger output
  // Cleared synchronously, so that the clear reaches the ports on an ordinary
  // timed path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_o <= 1'b0;
      trig_time_o <= '0;
    end else begin
      trig_o <= hit;
      if (hit) begin
        trig_time_o <= {hit_clock, 8'h00} + {{22{hit_offset[9]}}, hit_offset};
      end
    end
  end

  // Lane records
  // Bit 59 marks an unresolved record, bits 58 to 0 are the record's fields.
  logic [31:0]      clock_start;
  logic [3:0][59:0] record_next;

  assign clock_start = {result_clock, 8'h00};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record_next[lane] = '0;
      if (result_valid[lane]) begin
        record_next[lane][58:27] = clock_start + {{22{result_offset[lane][9]}}, result_offset[lane]};
        record_next[lane][26] = result_write[lane];
        record_next[lane][25] = $signed(result_offset[lane]) >= $signed(result_edge[lane]);
        record_next[lane][24:16] = result_lines[lane];
        record_next[lane][15] = result_lines_known[lane];
        record_next[lane][14:5] = result_edge[lane] - result_offset[lane];
        record_next[lane][4:3] = result_edges[lane];
        record_next[lane][2] = result_unresolved[lane];
      end else begin
        record_next[lane][59] = 1'b1;
        record_next[lane][58:27] = clock_start;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_record_valid <= '0;
      lane_record <= '0;
    end else begin
      lane_record_valid <= {4{control[1]}} & (result_valid | result_unresolved);
      lane_record <= record_next;
    end
  end

  // Status counters
  // A register holds the results that were at the lane outputs up to two
  // cycles before.
  logic [3:0][23:0] records_checked;
  logic [3:0][15:0] edges_checked;
  logic [3:0][7:0]  violation_records;
  logic [3:0][7:0]  unresolved_records;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_checked <= '0;
      edges_checked <= '0;
      violation_records <= '0;
      unresolved_records <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        records_checked[lane] <= records_checked[lane] + 24'(result_record[lane]);
        edges_checked[lane] <= edges_checked[lane] + 16'(result_checked[lane]);
        violation_records[lane] <= violation_records[lane] + 8'(result_valid[lane]);
        unresolved_records[lane] <= unresolved_records[lane] + 8'(result_unresolved[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_status[lane] = {records_checked[lane], edges_checked[lane],
                           violation_records[lane], unresolved_records[lane]};
    end
  end

endmodule
