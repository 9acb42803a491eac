// Controller of one time-indexed lane queue in a single-port SRAM. Record C
// lies in word C[6:1], the even record in the low half, and a word is written
// when its odd record arrives. Reads and writes alternate: the cycles in which
// the matcher time is odd read the word of the even time before it (plus
// READ_AHEAD words), and the others write. A write that meets a read waits one
// cycle in the write buffer. read_clk must run only in the cycle after each
// read, when the read data register takes the SRAM output.
module lane_queue #(
  parameter int RECORD_WIDTH = 32,
  parameter int READ_AHEAD = 0
) (
  input  logic                        clk,
  input  logic                        read_clk,
  input  logic                        rst_n,
  input  logic                        record_write,
  input  logic [6:0]                  record_time,
  input  logic [RECORD_WIDTH-1:0]     record,
  input  logic [6:0]                  read_time,
  output logic                        ram_enable,
  output logic                        ram_write,
  output logic [5:0]                  ram_address,
  output logic [2*RECORD_WIDTH-1:0]   ram_write_data,
  input  logic [2*RECORD_WIDTH-1:0]   ram_read_data,
  output logic [2*RECORD_WIDTH-1:0]   read_word
);

  // Pairing of records into words
  logic [RECORD_WIDTH-1:0]   even_record;
  logic                      word_ready;
  logic [5:0]                word_address;
  logic [2*RECORD_WIDTH-1:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_record <= '0;
    end else if (record_write && !record_time[0]) begin
      even_record <= record;
    end
  end

  assign word_ready = record_write & record_time[0];
  assign word_address = record_time[6:1];
  assign word_data = {record, even_record};

  // Read schedule
  // read_cycle and read_address follow read_time one cycle late. Since
  // read_time advances by one every cycle, they equal the parity of the
  // current read_time and the word of the even time before it, from a register.
  logic       read_cycle;
  logic [5:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      read_address <= '0;
    end else begin
      read_cycle <= ~read_time[0];
      read_address <= read_time[6:1] + 6'(READ_AHEAD);
    end
  end

  // Write buffer
  // Outside a change of alignment, words arrive every second cycle, so the
  // buffer always drains in the write cycle after it fills. After a jump of
  // the record time a new word can meet a full buffer, and the new word then
  // wins: keeping the older one would leave the buffer full for good and
  // every later word one cycle late. Blanking covers the lost word.
  logic                      buffer_valid;
  logic [5:0]                buffer_address;
  logic [2*RECORD_WIDTH-1:0] buffer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_address <= '0;
      buffer_data <= '0;
    end else if (read_cycle) begin
      if (word_ready) begin
        buffer_valid <= 1'b1;
        buffer_address <= word_address;
        buffer_data <= word_data;
      end
    end else begin
      buffer_valid <= 1'b0;
    end
  end

  // SRAM port
  always_comb begin
    ram_enable = read_cycle | buffer_valid | word_ready;
    ram_write = ~read_cycle;
    if (read_cycle) begin
      ram_address = read_address;
    end else if (word_ready) begin
      ram_address = word_address;
    end else begin
      ram_address = buffer_address;
    end
    ram_write_data = word_ready ? word_data : buffer_data;
  end

  // Read data register
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= ram_read_data;
    end
  end

endmodule
