// ============================================================================
// rlw_mesh_store.sv : mesh SRAM, panel start and core side of AHB link
// ============================================================================

module rlw_mesh_store
  import rlw_pkg::*;
(
  input  logic        core_clk,
  input  logic        mesh_clk,
  input  logic        core_rst_n,
  input  logic        core_h_rst_n,

  // hclk requests, held until acknowledged
  input  logic        request_toggle,
  input  logic        request_mesh,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_lanes,
  input  logic [15:0] panel_rows_reg,
  input  logic [15:0] row_pitch_reg,
  input  logic [15:0] row_recip_reg,
  input  logic [10:0] col_pitch_reg,
  input  logic [15:0] col_recip_reg,
  input  logic [5:0]  mesh_rows_reg,
  input  logic        busy_echo,

  // answers to hclk
  output logic        ack_toggle,
  output logic [31:0] ack_data,
  output logic        busy,
  output logic [1:0]  order_error_gray,

  // interpolator port
  input  logic        mesh_read_enable,
  input  logic        mesh_read_next,
  input  logic [8:0]  mesh_read_address,
  output logic [31:0] mesh_read_data,
  output logic        mesh_read_valid,

  // panel settings
  output logic        panel_toggle,
  output logic [15:0] panel_rows,
  output logic [15:0] row_pitch,
  output logic [15:0] row_recip,
  output logic [10:0] col_pitch,
  output logic [15:0] col_recip,
  output logic [5:0]  mesh_rows,

  // status from the pipeline
  input  logic        row_done_toggle,
  input  logic        order_error_toggle,

  input  logic        mesh_clock_on,
  output logic        mesh_wake_c
);

  // Toggles and last-seen bits of the hclk link clear on both ends together,
  // since either port reset reaches both ends asynchronously.
  logic link_rst_n;

  assign link_rst_n = core_rst_n & core_h_rst_n;

  // ------------------------------------------------------------ request intake
  logic request_synced;
  logic request_seen;
  logic request_event;

  rlw_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (link_rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign request_event = request_synced ^ request_seen;

  // ------------------------------------------------------------ mesh access
  logic        access_write;
  logic [8:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_lanes;
  logic        access_pending;
  logic        access_read;
  logic        read_next;
  logic        write_armed;
  logic        write_now;
  logic        write_go;
  logic        read_stage1;
  logic        read_stage2;

  // A reset clears the request flops at once, so the SRAM's write pins come
  // from flops without a reset. The fields load only while no write is
  // armed, and a write issues only from an armed access still pending one
  // cycle later, so a reset near any load or issue edge writes the old or
  // the new word at the old address, or nothing.
  always_ff @(posedge core_clk) begin
    if (request_event && request_mesh && !write_armed && !write_go) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
      access_lanes   <= request_lanes;
    end
  end

  // The interpolator always wins the SRAM. A write goes out in a cycle in
  // which the interpolator will not read, an AHB read in the first cycle
  // without an interpolator read.
  assign read_next   = mesh_clock_on ? mesh_read_next : mesh_read_enable;
  assign write_now   = write_armed & access_pending & ~read_next;
  assign access_read = access_pending & ~access_write & ~mesh_read_enable;

  always_ff @(posedge core_clk) begin
    write_armed <= access_pending & access_write & ~write_go & ~write_now;
    write_go    <= write_now;
  end

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      access_pending <= 1'b0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
    end else begin
      if (request_event && request_mesh) begin
        access_pending <= 1'b1;
      end else if (write_go || access_read) begin
        access_pending <= 1'b0;
      end
      read_stage1 <= access_read;
      read_stage2 <= read_stage1;
    end
  end

  // Without a reset, so that a core reset cannot change the word while hclk
  // loads it. The load enable is low except in the cycle after a read.
  always_ff @(posedge core_clk) begin
    if (read_stage2) begin
      ack_data <= mesh_read_data;
    end
  end

  // The SRAM samples an access at the mesh_clk edge after issue and the
  // capture flop one edge later. Both edges follow from this wake.
  assign mesh_wake_c = request_event | access_pending;

  // ------------------------------------------------------------ mesh SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_mask;
  logic [31:0] sram_read_data;
  logic        read_valid1;

  assign sram_enable  = write_go | mesh_read_enable | access_read;
  assign sram_write   = write_go;
  assign sram_address = (write_go | access_read) ? access_address : mesh_read_address;
  assign sram_mask    = {{8{access_lanes[3]}},
                         {8{access_lanes[2]}},
                         {8{access_lanes[1]}},
                         {8{access_lanes[0]}}};

  rlw_sram_1p512x32 u_sram (
    .clk        (mesh_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (access_data),
    .write_mask (sram_mask),
    .read_data  (sram_read_data)
  );

  // Capture flop at the SRAM pins, loaded on every edge. The macro holds its
  // output between reads, so the flop keeps the last word read.
  always_ff @(posedge mesh_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mesh_read_data  <= '0;
      read_valid1     <= 1'b0;
      mesh_read_valid <= 1'b0;
    end else begin
      mesh_read_data  <= sram_read_data;
      read_valid1     <= mesh_read_enable;
      mesh_read_valid <= read_valid1;
    end
  end

  // ------------------------------------------------------------ panel start
  logic        echo_synced;
  logic        start_pending;
  logic        start_ready;
  logic        panel_accept;
  logic        accept_taken;
  logic        panel_commit;
  logic        start_ack;
  logic        row_done_seen;
  logic        row_done_event;
  logic [15:0] rows_left;

  rlw_sync u_echo_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (busy_echo),
    .sync_out (echo_synced)
  );

  // A start is taken only once hclk has seen the current BUSY level come
  // back. An accepted start is then acknowledged after hclk has seen BUSY
  // rise, so every panel shows BUSY and its fall at hclk, even with zero
  // rows or a start just after the previous panel ends.
  assign start_ready  = start_pending & (echo_synced == busy);
  assign panel_accept = start_ready & ~busy & ~accept_taken & ~panel_commit;
  assign start_ack    = start_ready & busy;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_pending <= 1'b0;
    end else if (request_event && !request_mesh) begin
      start_pending <= 1'b1;
    end else if (start_ack) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (start_ack || sram_write || read_stage2) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // An hresetn clears the start and the settings registers at once. The
  // settings are copied at the accept, and the panel starts one cycle later
  // from a single flop, and only if the start is still pending, so a reset
  // near the copy starts no panel and one near the commit starts the whole
  // panel or none.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_taken <= 1'b0;
      panel_commit <= 1'b0;
    end else begin
      accept_taken <= panel_accept;
      panel_commit <= accept_taken & start_pending;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      panel_rows   <= '0;
      row_pitch    <= '0;
      row_recip    <= '0;
      col_pitch    <= '0;
      col_recip    <= '0;
      mesh_rows    <= '0;
    end else if (panel_accept) begin
      panel_rows   <= panel_rows_reg;
      row_pitch    <= row_pitch_reg;
      row_recip    <= row_recip_reg;
      col_pitch    <= col_pitch_reg;
      col_recip    <= col_recip_reg;
      mesh_rows    <= mesh_rows_reg;
    end
  end

  // ------------------------------------------------------------ panel busy
  assign row_done_event = row_done_toggle ^ row_done_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_done_seen <= 1'b0;
      rows_left     <= '0;
      busy          <= 1'b0;
      panel_toggle  <= 1'b0;
    end else begin
      row_done_seen <= row_done_toggle;
      if (panel_commit) begin
        rows_left    <= panel_rows;
        busy         <= 1'b1;
        panel_toggle <= ~panel_toggle;
      end else begin
        if (row_done_event) begin
          rows_left <= rows_left - 16'd1;
        end
        if (!start_pending && rows_left == 16'd0) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------ order errors
  // A free-running two-bit Gray count of error cycles crosses to hclk. Its
  // crossing bound keeps it within three steps between two hclk samples, so
  // every change shows.
  logic order_error_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_error_seen <= 1'b0;
      order_error_gray <= 2'b00;
    end else begin
      order_error_seen <= order_error_toggle;
      if (order_error_toggle != order_error_seen) begin
        order_error_gray <= {order_error_gray[0], ~order_error_gray[1]};
      end
    end
  end

  // ------------------------------------------------------------ assertions
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (access_pending || read_stage1) |-> mesh_clock_on)
    else $error("mesh_store: AHB access while the mesh clock is off");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (mesh_read_enable || read_valid1 || mesh_read_valid) |-> mesh_clock_on)
    else $error("mesh_store: interpolator read in flight while the mesh clock is off");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    row_done_event |-> (busy && rows_left != 16'd0))
    else $error("mesh_store: row done outside a panel");

endmodule
