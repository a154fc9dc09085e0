// ============================================================================
// vmem_return_buffer.sv : tag-ordered release of one port's loads
// ============================================================================

module vmem_return_buffer
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              xb_valid,
  input  logic [TAG_W-1:0]  xb_tag,
  input  logic [DATA_W-1:0] xb_data,
  output logic              ld_valid,
  output logic [DATA_W-1:0] ld_data
);

  // Checks start one edge after rst has been seen high, because a random
  // start can leave rst low until the first clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic              word_valid;
  logic [TAG_W-1:0]  word_tag;
  logic [DATA_W-1:0] word_data;

  logic [TAG_W-1:0]  head;
  logic [TAG_W-1:0]  head_ahead;
  logic [TAGS-1:0]   stored;
  logic              head_stored;
  logic              ahead_written;
  logic              ahead_stored;
  logic [TAGS-1:0]   head_select;
  logic [TAGS-1:0]   tag_select;
  logic              bypass;
  logic              release_word;
  logic              write;
  logic [DATA_W-1:0] read_data;
  logic [DATA_W-1:0] copy_data;
  logic              collided;
  logic [DATA_W-1:0] release_data;
  logic              output_clk;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_tag  <= xb_tag;
    word_data <= xb_data;
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // The word of the head bypasses the buffer, else a stored head leaves
  assign head_ahead   = head + TAG_W'(1);
  assign head_select  = TAGS'(1) << head;
  assign tag_select   = TAGS'(1) << word_tag;
  assign bypass       = word_valid & (word_tag == head);
  assign release_word = bypass | head_stored;
  assign write        = word_valid & ~bypass;

  // The valid bit of the head has its own register, to keep the 64-way
  // select off the release. A head that stays has no stored word, because
  // the word of the head always bypasses, so only the next entry counts.
  assign ahead_written = write & (word_tag == head_ahead);
  assign ahead_stored  = (|(stored & (TAGS'(1) << head_ahead))) | ahead_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= '0;
      stored      <= '0;
      head_stored <= 1'b0;
    end else begin
      head        <= release_word ? head_ahead : head;
      stored      <= (stored & ~({TAGS{release_word}} & head_select)) | ({TAGS{write}} & tag_select);
      head_stored <= release_word & ahead_stored;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  // The buffer is read one entry ahead of the head, and only when the head
  // moves, so a stored word leaves in the cycle after its predecessor.
  vmem_return_ram u_ram (
    .clk        (clk),
    .write      (write),
    .write_addr (word_tag),
    .write_data (word_data),
    .read       (release_word),
    .read_addr  (head_ahead),
    .read_data  (read_data)
  );

  // The macro returns unknown data when the read entry is written at the
  // same edge. The word written is kept one more cycle and replaces it.
  always_ff @(posedge clk) begin
    copy_data <= word_data;
    collided  <= release_word & ahead_written;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_comb begin
    if (bypass) begin
      release_data = word_data;
    end else if (collided) begin
      release_data = copy_data;
    end else begin
      release_data = read_data;
    end
  end

  vmem_clock_gate u_gate (
    .clk     (clk),
    .enable  (release_word),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ld_data <= release_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= release_word;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The load limit of 64 per port keeps every tag unique in the buffer
  tag_in_use : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ~write | ~|(stored & tag_select));

  head_flag : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    head_stored == (|(stored & head_select)));

endmodule
