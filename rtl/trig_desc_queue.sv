// Descriptor queue and the common matcher time. Descriptor records are kept
// densely by command clock in u_desc_ram, record C in word C[6:1] with the
// even record in the low half, and read back at the matcher time
// M = T - 11 - L for the lanes. A word is written once its odd record is
// complete, reads and writes take alternate cycles, and a one-word write
// buffer holds a write that meets a read. The first record of a new command
// alignment carries bit 15 (start bit 10 of its first descriptor, which a
// descriptor never sets), so that the lanes drop every older descriptor.
module trig_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] record,
  input  logic [6:0]  record_clock,
  input  logic        realign,

  input  logic [23:0] pin_time,
  input  logic [3:0]  lateness,

  output logic [23:0]      matcher_time,
  output logic [3:0][7:0]  lane_time,
  output logic [3:0][31:0] lane_desc
);

  // Matcher time
  // The word in the pin registers reaches the lanes in the next cycle, and
  // lateness is the L of that cycle, so the next matcher time is
  // pin_time - 11 - L. The read address runs three cycles ahead of it (macro,
  // read register, broadcast register).
  logic [23:0] matcher_next;
  logic [6:0]  read_ahead;

  assign matcher_next = pin_time - 24'd11 - 24'(lateness);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matcher_time <= 24'hfffff3;
      read_ahead <= 7'h76;
    end else begin
      matcher_time <= matcher_next;
      read_ahead <= matcher_next[6:0] + 7'd3;
    end
  end

  // Record pairs and write buffer
  // A record that does not follow its predecessor in time (after a change of
  // the command deskew) pairs with an empty even record. Reads come every
  // second cycle, so a buffered write normally waits one cycle at most. Two
  // reads in a row happen only when the matcher time jumps, and a write that
  // has waited then takes the second cycle, since the lanes are blanking.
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
  // jump of the matcher or of the command clock) gives empty records, so the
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

  // Broadcast, one copy for each lane
  // The copies are equal, and keep stops synthesis from merging them, so that
  // each can stand over its own lane at the end of the long transport wire.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_time[lane] <= 8'hf3;
        lane_desc[lane] <= '0;
      end else begin
        lane_time[lane] <= matcher_next[7:0];
        if (read_written & (read_tag == matcher_next[6:1])) begin
          lane_desc[lane] <= matcher_next[0] ? read_word[63:32] : read_word[31:0];
        end else begin
          lane_desc[lane] <= '0;
        end
      end
    end
  end

endmodule
