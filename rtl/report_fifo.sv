// ============================================================================
// report_fifo.sv  Report staging queue, FIFO macro and head record
// ============================================================================

module report_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         offer,
  input  logic [63:0]  offer_word0,
  input  logic [127:0] offer_source,
  output logic         drop,
  output logic         blocked,

  output logic         head_valid,
  output logic [63:0]  head_word0,
  output logic [63:0]  head_word1,
  output logic [63:0]  head_word2,
  input  logic         head_take
);

  // ==========================================================================
  // Admission
  // ==========================================================================

  localparam logic [1:0] STAGING_RECORDS = 2'd2;
  localparam logic [4:0] HELD_RECORDS    = 5'd21;

  // Records held count from staging until the loader reads their last word.
  // At most 63 of the 64 words are then in use, and a write never meets the
  // read address. Blocked is decoded from the count flops alone; the watch
  // table stores it in a promotion's unreported bit.
  logic [1:0]  staged_count;
  logic [4:0]  held_count;
  logic [4:0]  complete_count;
  logic        accept;

  assign blocked = staged_count == STAGING_RECORDS || held_count == HELD_RECORDS;
  assign drop    = offer && blocked;
  assign accept  = offer && !blocked;

  // ==========================================================================
  // Staging queue
  // ==========================================================================

  // The word position is one-hot over entry 0 words 0 to 2 and entry 1
  // words 0 to 2. It steers the FIFO write mux straight from flops.
  logic         entry_write;
  logic [5:0]   word_position;
  logic [63:0]  staged_word [6];

  logic         fifo_write;
  logic         record_written;
  logic [63:0]  fifo_write_data;
  logic [5:0]   write_address;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [63:0]  word0;
    logic [127:0] source;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (accept && entry_write == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word0  <= offer_word0;
      source <= offer_source;
    end

    assign staged_word[3*e]     = word0;
    assign staged_word[3*e + 1] = source[127:64];
    assign staged_word[3*e + 2] = source[63:0];
  end

  // One word of the oldest record per edge
  assign fifo_write     = staged_count != 2'd0;
  assign record_written = fifo_write && (word_position[2] || word_position[5]);

  always_comb begin
    fifo_write_data = 64'd0;
    for (int i = 0; i < 6; i++) begin
      fifo_write_data = fifo_write_data | ({64{word_position[i]}} & staged_word[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write   <= 1'b0;
      word_position <= 6'b000001;
      write_address <= 6'd0;
    end else begin
      if (accept)
        entry_write <= !entry_write;
      if (fifo_write) begin
        word_position <= {word_position[4:0], word_position[5]};
        write_address <= write_address + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Head loader
  // ==========================================================================

  // Step 1 to 3: words 0 to 2 on the macro read data, each captured at the
  // following edge
  logic [1:0]  load_step;
  logic        load_start;
  logic        load_finish;
  logic        fifo_read;
  logic [5:0]  read_address;
  logic [63:0] fifo_read_data;

  assign load_start  = load_step == 2'd0 && !head_valid && complete_count != 5'd0;
  assign load_finish = load_step == 2'd2;
  assign fifo_read   = load_start || load_step == 2'd1 || load_step == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_step    <= 2'd0;
      read_address <= 6'd0;
      head_valid   <= 1'b0;
    end else begin
      if (load_start || load_step != 2'd0)
        load_step <= load_step + 2'd1;
      if (fifo_read)
        read_address <= read_address + 6'd1;
      if (load_step == 2'd3)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Record counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count   <= 2'd0;
      held_count     <= 5'd0;
      complete_count <= 5'd0;
    end else begin
      staged_count   <= staged_count + 2'(accept) - 2'(record_written);
      held_count     <= held_count + 5'(accept) - 5'(load_finish);
      complete_count <= complete_count + 5'(record_written) - 5'(load_start);
    end
  end

  // ==========================================================================
  // FIFO macro and head words
  // ==========================================================================

  sram_1r1w #(
    .WORDS (64)
  ) fifo_memory (
    .clk           (clk),
    .read_enable   (fifo_read),
    .read_address  (read_address),
    .read_data     (fifo_read_data),
    .write_enable  (fifo_write),
    .write_address (write_address),
    .write_data    (fifo_write_data)
  );

  logic [63:0] head_record [3];

  for (genvar w = 0; w < 3; w++) begin : g_head
    logic        head_clk;
    logic [63:0] word;

    clock_gate head_gate (
      .clk         (clk),
      .enable      (load_step == 2'(w + 1)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      word <= fifo_read_data;
    end

    assign head_record[w] = word;
  end

  assign head_word0 = head_record[0];
  assign head_word1 = head_record[1];
  assign head_word2 = head_record[2];

endmodule
