// ============================================================================
// rlw_row_queue.sv : ping-pong row queues and read sequencer
// ============================================================================

module rlw_row_queue
  import rlw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   queue_clk,
  input  logic                   rst_n,

  input  logic [1:0]             write_enable,
  input  logic [1:0][8:0]        write_address,
  input  logic [63:0]            write_data,
  input  logic [1:0]             queue_filled,
  input  logic [1:0][8:0]        queue_last_address,
  output logic [1:0]             queue_drained,

  input  logic [1:0]             table_count,
  input  logic [CREDIT_BITS-1:0] credit_count_lane,
  input  logic [CREDIT_BITS-1:0] credit_count_raster,

  output logic                   capture_valid,
  output logic [1:0]             capture_row,
  output logic                   capture_last,
  output logic [63:0]            capture_word,
  output logic [1:0]             capture_keep,
  output logic                   table_copy,

  input  logic                   stream_wake,
  input  logic                   queue_clock_on,
  input  logic                   lane_clock_on,
  output logic                   queue_wake_b,
  output logic                   lane_feed_wake
);

  // ---------------------------------------------------------------- queue SRAMs
  // Each queue is two macros side by side, the low half holding bits 31:0
  // and the high half bits 63:32.
  logic [1:0]        read_enable;
  logic [1:0][8:0]   read_address;
  logic [1:0][31:0]  sram_low;
  logic [1:0][31:0]  sram_high;

  rlw_sram_2p512x32 u_queue0_low (
    .write_clk     (queue_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[31:0]),
    .read_clk      (queue_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (sram_low[0])
  );

  rlw_sram_2p512x32 u_queue0_high (
    .write_clk     (queue_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[63:32]),
    .read_clk      (queue_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (sram_high[0])
  );

  rlw_sram_2p512x32 u_queue1_low (
    .write_clk     (queue_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[31:0]),
    .read_clk      (queue_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (sram_low[1])
  );

  rlw_sram_2p512x32 u_queue1_high (
    .write_clk     (queue_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[63:32]),
    .read_clk      (queue_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (sram_high[1])
  );

  // ---------------------------------------------------------------- credits
  // Ungated copies of the returned-slot counts. Slots in use are the slots
  // reserved here less both returned counts, modulo 2**CREDIT_BITS.
  logic [CREDIT_BITS-1:0] lane_returned;
  logic [CREDIT_BITS-1:0] raster_returned;
  logic [CREDIT_BITS-1:0] reserved;
  logic [CREDIT_BITS-1:0] slots_used;

  assign slots_used = reserved - lane_returned - raster_returned;

  // ---------------------------------------------------------------- read sequencer
  logic       read_queue;
  logic [8:0] read_pointer;
  logic [1:0] row_count;
  logic       read_wake;

  logic       row_pending;
  logic       row_first;
  logic       row_last;
  logic       table_ready;
  logic       credits_ok;
  logic       read_issue;

  // A row is read once it is complete in its queue and its table is done.
  // Tables and rows are both counted in read order, so the table of the
  // next row is done while the two counts differ.
  assign row_pending = queue_filled[read_queue] != queue_drained[read_queue];
  assign row_first   = read_pointer == 9'd0;
  assign row_last    = read_pointer == queue_last_address[read_queue];
  assign table_ready = table_count != row_count;

  // The last word of a row reserves a second slot for its row-end mark.
  assign credits_ok = row_last ? (slots_used <= CREDIT_BITS'(TRANSITION_SLOTS - 2))
                               : (slots_used <= CREDIT_BITS'(TRANSITION_SLOTS - 1));

  assign read_issue = row_pending & (~row_first | table_ready) & credits_ok;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_returned   <= '0;
      raster_returned <= '0;
      read_wake       <= 1'b0;
    end else begin
      lane_returned   <= credit_count_lane;
      raster_returned <= credit_count_raster;
      read_wake       <= read_issue;
    end
  end

  logic [1:0] issue_row;
  logic       issue_first;
  logic       issue_last;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue    <= 1'b0;
      read_pointer  <= '0;
      row_count     <= '0;
      queue_drained <= '0;
      reserved      <= '0;
      read_enable   <= '0;
      read_address  <= '0;
      issue_row     <= '0;
      issue_first   <= 1'b0;
      issue_last    <= 1'b0;
    end else begin
      issue_row    <= row_count;
      issue_first  <= row_first;
      issue_last   <= row_last;
      read_enable  <= '0;

      // Each queue keeps its own read address register in its channel.
      if (read_issue) begin
        read_enable[read_queue]  <= 1'b1;
        read_address[read_queue] <= read_pointer;
        reserved                <= reserved + (row_last ? CREDIT_BITS'(2) : CREDIT_BITS'(1));
        if (row_last) begin
          queue_drained[read_queue] <= ~queue_drained[read_queue];
          read_queue                <= ~read_queue;
          read_pointer              <= '0;
          row_count                 <= row_count + 2'd1;
        end else begin
          read_pointer <= read_pointer + 9'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- read pipeline
  // The queue clock runs while any stage below holds a word, so each valid
  // stays high for exactly one core cycle.
  logic             stage_valid;
  logic             stage_queue;
  logic [1:0]       stage_row;
  logic             stage_first;
  logic             stage_last;
  logic             capture_queue;
  logic             capture_first;
  logic [1:0][31:0] capture_low;
  logic [1:0][31:0] capture_high;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_queue   <= 1'b0;
      stage_row     <= '0;
      stage_first   <= 1'b0;
      stage_last    <= 1'b0;
      capture_valid <= 1'b0;
      capture_queue <= 1'b0;
      capture_row   <= '0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
      capture_low   <= '0;
      capture_high  <= '0;
    end else begin
      stage_valid   <= |read_enable;
      stage_queue   <= read_enable[1];
      stage_row     <= issue_row;
      stage_first   <= issue_first;
      stage_last    <= issue_last;
      capture_valid <= stage_valid;
      capture_queue <= stage_queue;
      capture_row   <= stage_row;
      capture_first <= stage_first;
      capture_last  <= stage_last;
      capture_low   <= sram_low;
      capture_high  <= sram_high;
    end
  end

  // ---------------------------------------------------------------- capture word
  assign capture_word = capture_queue ? {capture_high[1], capture_low[1]}
                                      : {capture_high[0], capture_low[0]};

  assign capture_keep[0] = capture_word[31:16] > capture_word[15:0];
  assign capture_keep[1] = capture_word[63:48] > capture_word[47:32];

  // The lanes select table entries one stage after the search, so the
  // active table is loaded as the first word of a row leaves the capture
  // register.
  assign table_copy = capture_valid & capture_first;

  // ---------------------------------------------------------------- wake
  assign lane_feed_wake = (|read_enable) | stage_valid | capture_valid;
  assign queue_wake_b   = stream_wake | read_wake | lane_feed_wake;

  // ---------------------------------------------------------------- checks
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   slots_used <= CREDIT_BITS'(TRANSITION_SLOTS))
    else $error("read sequencer holds more transition slots than exist");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !stage_valid || queue_clock_on)
    else $error("queue word read while its capture register has no clock edge");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !table_copy || lane_clock_on)
    else $error("table copy while the lane clock stops");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !capture_valid || queue_clock_on)
    else $error("capture register valid while the queue clock stops");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   read_enable != 2'b11)
    else $error("both queues read at once");

endmodule
