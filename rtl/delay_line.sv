// Common delay line of one channel
//
// Samples are written to a single-port SRAM in pairs, in every cycle with an
// odd sample count, and each cycle between reads the word that holds the next
// two samples due out. With an even delay the low half leaves straight from
// the SRAM and the high half a cycle later from a word register, and with an
// odd delay both halves come from that register. Each half carries a flag,
// worked out when its read is scheduled, that marks a sample taken after
// reset, and a sample without it leaves the line as zero.
module delay_line
  import dbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SAMPLE_W-1:0] sample_i,
  input  logic [SAMPLE_W-1:0] sample_q,
  input  logic [COMMON_W-1:0] common,
  input  logic [COMMON_W:0]   fill,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q
);

  localparam int COMPLEX_W = 2 * SAMPLE_W;
  localparam int WORD_W = 2 * COMPLEX_W;
  localparam int ADDR_W = COMMON_W - 1;

  logic [COMPLEX_W-1:0] sample;
  logic [COMPLEX_W-1:0] held;
  logic [COMMON_W-1:0] count;
  logic [COMMON_W-1:0] delay;
  logic [COMMON_W:0] low_age;
  logic [COMMON_W:0] high_age;

  logic ram_ce;
  logic ram_we;
  logic [ADDR_W-1:0] ram_addr;
  logic [ADDR_W-1:0] next_addr;
  logic [WORD_W-1:0] ram_rdata;

  logic access_low_ok;
  logic access_high_ok;
  logic access_odd;
  logic read_low_ok;
  logic read_high_ok;
  logic read_odd;
  logic [WORD_W-1:0] word;
  logic word_low_ok;
  logic word_high_ok;
  logic word_odd;

  logic rdata_valid;
  logic [COMPLEX_W-1:0] ram_low;
  logic [COMPLEX_W-1:0] word_low;
  logic [COMPLEX_W-1:0] word_high;
  logic [COMPLEX_W-1:0] pick;
  logic pick_ok;
  logic [COMPLEX_W-1:0] out;

  assign sample = {sample_q, sample_i};

  // index of the sample in the south register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    held <= sample;
    delay <= common;
  end

  // SRAM access, set up one cycle ahead
  // A cycle with an odd count writes {sample, held} to word count / 2, and
  // one with an even count reads word (count - 1) / 2 - delay / 2, rounding
  // each half down.
  assign next_addr = count[COMMON_W-1:1] - (count[0] ? delay[COMMON_W-1:1] : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= 1'b1;
      ram_we <= ~count[0];
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= next_addr;
  end

  assign rdata_valid = count[0];

  delay_ram u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata({sample, held}),
    .rdata(ram_rdata)
  );

  // sample flags
  // fill equals count until it saturates, so a half is real when its age at
  // scheduling time is below fill.
  assign low_age = {1'b0, delay[COMMON_W-1:1], 1'b1};
  assign high_age = {1'b0, delay[COMMON_W-1:1], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_low_ok <= 1'b0;
      access_high_ok <= 1'b0;
      read_low_ok <= 1'b0;
      read_high_ok <= 1'b0;
    end else begin
      access_low_ok <= low_age < fill;
      access_high_ok <= high_age < fill;
      read_low_ok <= access_low_ok;
      read_high_ok <= access_high_ok;
    end
  end

  always_ff @(posedge clk) begin
    access_odd <= delay[0];
    read_odd <= access_odd;
  end

  // word register, loaded while read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n || rdata_valid) begin
      word_low_ok <= rst_n & read_low_ok;
      word_high_ok <= rst_n & read_high_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      word <= ram_rdata;
      word_odd <= read_odd;
    end
  end

  // output pick
  assign ram_low = ram_rdata[COMPLEX_W-1:0];
  assign word_low = word[COMPLEX_W-1:0];
  assign word_high = word[WORD_W-1:COMPLEX_W];

  always_comb begin
    if (rdata_valid && !read_odd) begin
      pick = ram_low;
      pick_ok = read_low_ok;
    end else if (!rdata_valid && word_odd) begin
      pick = word_low;
      pick_ok = word_low_ok;
    end else begin
      pick = word_high;
      pick_ok = word_high_ok;
    end
  end

  always_ff @(posedge clk) begin
    out <= pick_ok ? pick : '0;
  end

  assign out_i = out[SAMPLE_W-1:0];
  assign out_q = out[COMPLEX_W-1:SAMPLE_W];

endmodule
