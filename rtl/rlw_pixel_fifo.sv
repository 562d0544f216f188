// ============================================================================
// rlw_pixel_fifo.sv : dual-clock pixel FIFO and pixel port
// ============================================================================

module rlw_pixel_fifo
  import rlw_pkg::*;
(
  input  logic                  raster_clk,
  input  logic                  core_clk,
  input  logic                  pix_clk,
  input  logic                  core_rst_n,
  input  logic                  core_pix_rst_n,
  input  logic                  pix_rst_n,
  input  logic                  pix_core_rst_n,

  input  logic                  write_valid,
  input  logic                  write_first,
  input  logic [63:0]           write_data,
  output logic                  fifo_room,

  output logic [63:0]           pix_data,
  output logic                  pix_valid,
  output logic                  pix_row_start,
  input  logic                  pix_ready,
  output logic [15:0]           underrun_gray
);

  // The pointers count words modulo 512, which is one row, so the read
  // pointer is also the index of the word within its row.
  localparam int POINTER_BITS = 9;
  localparam int ADDRESS_BITS = 8;

  function automatic logic [POINTER_BITS-1:0] pointer_gray(logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_binary(logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [15:0] count_gray(logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_binary(logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic                         core_side_rst_n;
  logic                         pix_side_rst_n;

  assign core_side_rst_n = core_rst_n & core_pix_rst_n;
  assign pix_side_rst_n  = pix_rst_n & pix_core_rst_n;

  // --------------------------------------------------------------------------
  // Write side (raster region)
  // --------------------------------------------------------------------------

  // After a reset the FIFO starts empty at pointer 0, which must hold word 0
  // of a row, so words are dropped until the rasterizer starts a row.
  logic                         dropping;
  logic                         write_accept;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-2:0]      write_gray;
  logic [POINTER_BITS-1:0]      write_gray_code;
  logic [POINTER_BITS-1:0]      write_pointer_next;

  assign write_accept       = write_valid & (~dropping | write_first);
  assign write_pointer_next = write_pointer + 1'b1;

  // The Gray top bit equals the binary top bit, so the pointer's own flop
  // gives it. Two equal flops would be merged by synthesis in either
  // direction, differently in builds of different RTL.
  assign write_gray_code    = {write_pointer[POINTER_BITS-1], write_gray};

  always_ff @(posedge raster_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      dropping      <= 1'b1;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      if (write_valid & write_first) begin
        dropping <= 1'b0;
      end
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray    <= (POINTER_BITS-1)'(pointer_gray(write_pointer_next));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Room, on the ungated core clock
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-2:0]      read_gray;
  logic [POINTER_BITS-1:0]      read_gray_code;
  logic [POINTER_BITS-1:0]      read_gray_core;

  logic [POINTER_BITS-1:0]      words_used;

  rlw_sync #(
    .WIDTH       (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk         (core_clk),
    .rst_n       (core_side_rst_n),
    .async_in    (read_gray_code),
    .sync_out    (read_gray_core)
  );

  assign words_used = write_pointer - pointer_binary(read_gray_core) + POINTER_BITS'(write_valid);

  // Room is registered, so it leaves one word spare for the word that the
  // rasterizer may emit while the flag is being updated. The pixel reset
  // clears the pointers at once, but the flag, which the rasterizer takes on
  // several paths, only at the next edge, since the rasterizer keeps running
  // through a pixel reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_room <= 1'b1;
    end else begin
      fifo_room <= words_used < POINTER_BITS'(FIFO_WORDS - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic                         read_now;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [63:0]                  read_data;

  rlw_sram_2p256x32 u_fifo_low (
    .write_clk     (raster_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (write_data[31:0]),
    .read_clk      (pix_clk),
    .read_enable   (read_now),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data[31:0])
  );

  rlw_sram_2p256x32 u_fifo_high (
    .write_clk     (raster_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (write_data[63:32]),
    .read_clk      (pix_clk),
    .read_enable   (read_now),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data[63:32])
  );

  // --------------------------------------------------------------------------
  // Read side (pix_clk)
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0]      write_gray_pix;
  logic [POINTER_BITS-1:0]      read_pointer_next;
  logic                         fifo_empty;

  rlw_sync #(
    .WIDTH       (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk         (pix_clk),
    .rst_n       (pix_side_rst_n),
    .async_in    (write_gray_code),
    .sync_out    (write_gray_pix)
  );

  assign read_gray_code    = {read_pointer[POINTER_BITS-1], read_gray};
  assign fifo_empty        = read_gray_code == write_gray_pix;
  assign read_pointer_next = read_pointer + 1'b1;

  // Words in the port register, the spare register, the capture register
  // and the read in flight. A read is issued only if its word will find a
  // place even when pix_ready stays low from now on.
  logic                         spare_valid;
  logic                         capture_valid;
  logic                         read_pending;
  logic                         transfer;
  logic [2:0]                   words_held;

  assign transfer   = pix_ready & pix_valid;
  assign words_held = 3'(pix_valid) + 3'(spare_valid) + 3'(capture_valid) + 3'(read_pending);
  assign read_now   = ~fifo_empty & (words_held - 3'(transfer) < 3'd3);

  logic                         pending_first;
  logic                         pending_last;

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      read_pending  <= 1'b0;
      pending_first <= 1'b0;
      pending_last  <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_now) begin
        read_pointer  <= read_pointer_next;
        read_gray     <= (POINTER_BITS-1)'(pointer_gray(read_pointer_next));
        pending_first <= read_pointer == '0;
        pending_last  <= &read_pointer;
      end
    end
  end

  // The capture register loads the macro outputs on every edge with nothing
  // in between. It holds its word only because the macro keeps its read
  // data until the next read, and no read is issued while it must hold.
  logic [63:0]                  capture_data;

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic                         capture_first;
  logic                         capture_last;
  logic                         capture_moves;
  logic [63:0]                  spare_data;
  logic                         spare_first;
  logic                         spare_last;
  logic                         port_last;
  logic                         take_port;

  // pix_ready drives the port register's load enable directly, so a word
  // moves on every pix_clk while the modulator is ready.
  assign take_port     = pix_ready | ~pix_valid;
  assign capture_moves = capture_valid & (take_port | ~spare_valid);

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
      spare_valid   <= 1'b0;
      spare_data    <= '0;
      spare_first   <= 1'b0;
      spare_last    <= 1'b0;
      pix_valid     <= 1'b0;
      pix_data      <= '0;
      pix_row_start <= 1'b0;
      port_last     <= 1'b0;
    end else begin
      capture_valid <= read_pending | (capture_valid & ~capture_moves);
      if (read_pending) begin
        capture_first <= pending_first;
        capture_last  <= pending_last;
      end

      if (take_port) begin
        pix_valid <= spare_valid | capture_valid;
        if (spare_valid) begin
          pix_data      <= spare_data;
          pix_row_start <= spare_first;
          port_last     <= spare_last;
        end else if (capture_valid) begin
          pix_data      <= capture_data;
          pix_row_start <= capture_first;
          port_last     <= capture_last;
        end else begin
          pix_row_start <= 1'b0;
        end
      end

      spare_valid <= take_port ? (spare_valid & capture_valid) : (spare_valid | capture_valid);
      if (capture_valid & (take_port == spare_valid)) begin
        spare_data  <= capture_data;
        spare_first <= capture_first;
        spare_last  <= capture_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Underrun count
  // --------------------------------------------------------------------------

  logic                         in_row;
  logic                         underrun;

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      in_row <= 1'b0;
    end else if (transfer) begin
      in_row <= (in_row | pix_row_start) & ~port_last;
    end
  end

  assign underrun = pix_ready & ~pix_valid & in_row;

  // The count has no asynchronous reset, so that hclk never samples it
  // partly cleared. The pixel reset clears it at the next pix_clk edge
  // through count_running, and a core reset keeps it.
  logic                         count_running;

  always_ff @(posedge pix_clk) begin
    count_running <= pix_rst_n;
  end

  always_ff @(posedge pix_clk) begin
    if (!count_running) begin
      underrun_gray <= '0;
    end else if (underrun) begin
      underrun_gray <= count_gray(count_binary(underrun_gray) + 16'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge raster_clk) disable iff (!core_side_rst_n)
    write_accept |-> write_pointer - pointer_binary(read_gray_core) < POINTER_BITS'(FIFO_WORDS))
    else $error("pixel FIFO overflow");

  assert property (@(posedge pix_clk) disable iff (!pix_side_rst_n)
    read_pending |-> !capture_valid || capture_moves)
    else $error("pixel FIFO capture register overwritten");

  assert property (@(posedge pix_clk) disable iff (!pix_side_rst_n)
    words_held <= 3'd3)
    else $error("pixel FIFO output buffer holds more than three words");

endmodule
