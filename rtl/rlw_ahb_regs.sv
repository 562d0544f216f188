// ============================================================================
// rlw_ahb_regs.sv : AHB-Lite slave, registers and interrupt
// ============================================================================

module rlw_ahb_regs
  import rlw_pkg::*;
(
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        h_core_rst_n,
  input  logic        h_pix_rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // requests to the core, held until acknowledged
  output logic        request_toggle,
  output logic        request_mesh,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_lanes,
  output logic [15:0] panel_rows_reg,
  output logic [15:0] row_pitch_reg,
  output logic [15:0] row_recip_reg,
  output logic [10:0] col_pitch_reg,
  output logic [15:0] col_recip_reg,
  output logic [5:0]  mesh_rows_reg,
  output logic        busy_echo,

  // answers and status from the core
  input  logic        ack_toggle,
  input  logic [31:0] ack_data,
  input  logic        busy,
  input  logic [1:0]  order_error_gray,
  input  logic [15:0] underrun_gray
);

  // ------------------------------------------------------------ register map
  localparam logic [8:0] INDEX_ID             = 9'h000;
  localparam logic [8:0] INDEX_CONTROL        = 9'h001;
  localparam logic [8:0] INDEX_STATUS         = 9'h002;
  localparam logic [8:0] INDEX_IRQ_STATUS     = 9'h003;
  localparam logic [8:0] INDEX_IRQ_ENABLE     = 9'h004;
  localparam logic [8:0] INDEX_UNDERRUN_COUNT = 9'h005;
  localparam logic [8:0] INDEX_PANEL_ROWS     = 9'h008;
  localparam logic [8:0] INDEX_ROW_PITCH      = 9'h009;
  localparam logic [8:0] INDEX_ROW_RECIP      = 9'h00A;
  localparam logic [8:0] INDEX_COL_PITCH      = 9'h00B;
  localparam logic [8:0] INDEX_COL_RECIP      = 9'h00C;
  localparam logic [8:0] INDEX_MESH_ROWS      = 9'h00D;

  localparam logic [31:0] ID_VALUE = {16'h5257, 8'(MESH_COLUMNS), 8'h01};

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR
  } phase_t;

  // Toggles and last-seen bits of the core link clear on both ends together.
  logic link_rst_n;

  assign link_rst_n = h_rst_n & h_core_rst_n;

  // ------------------------------------------------------------ address phase
  phase_t     phase;
  logic       take;
  logic       link_address;
  logic [3:0] lanes;

  assign take = hsel & htrans[1] & hready;

  // The START bit only comes with the write data, so every CONTROL write is
  // refused in the address phase while the core is in reset. That is the
  // only way to answer a START with a two-cycle ERROR from flops.
  assign link_address = haddr[11] | (hwrite & (haddr[10:2] == INDEX_CONTROL));

  always_comb begin
    if (hsize[2:1] != 2'b00) begin
      lanes = 4'b1111;
    end else if (hsize[0]) begin
      lanes = haddr[1] ? 4'b1100 : 4'b0011;
    end else begin
      lanes = 4'b0001 << haddr[1:0];
    end
  end

  // The address-phase flops double as the request fields, which hold while
  // the core works on the request.
  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      request_mesh    <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_lanes   <= '0;
    end else if (phase == PHASE_IDLE && take) begin
      request_mesh    <= haddr[11];
      request_write   <= hwrite;
      request_address <= haddr[10:2];
      request_lanes   <= lanes;
    end
  end

  // ------------------------------------------------------------ data phase
  logic ack_synced;
  logic ack_seen;
  logic ack_event;
  logic ack_taken;
  logic core_ok;
  logic start_write;
  logic link_access;
  logic register_read;
  logic register_write;

  rlw_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (link_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_synced)
  );

  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  assign ack_event      = ack_synced ^ ack_seen;

  // A core reset clears the acknowledge link and h_core_rst_n at once, on
  // paths of different delay. Each is sampled by one flop, and a taken
  // acknowledge is answered only after core_ok has been sampled once more,
  // so a reset that meets it ends the transfer with ERROR.
  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      ack_taken <= 1'b0;
      core_ok   <= 1'b0;
    end else begin
      ack_taken <= ack_event;
      core_ok   <= h_core_rst_n;
    end
  end
  assign start_write    = request_write & ~request_mesh
                        & (request_address == INDEX_CONTROL) & hwdata[0];
  assign link_access    = request_mesh | start_write;
  assign register_read  = (phase == PHASE_ACCESS) & ~link_access & ~request_write;
  assign register_write = (phase == PHASE_ACCESS) & ~request_mesh & request_write;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      phase     <= PHASE_IDLE;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          hresp     <= 1'b0;
          hreadyout <= ~take;
          if (take && link_address && !core_ok) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (take) begin
            phase <= PHASE_ACCESS;
          end
        end
        PHASE_ACCESS: begin
          if (link_access && !core_ok) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (link_access) begin
            phase <= PHASE_WAIT;
          end else begin
            phase     <= PHASE_IDLE;
            hreadyout <= 1'b1;
          end
        end
        PHASE_WAIT: begin
          if (!core_ok) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (ack_taken) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_DONE: begin
          if (!core_ok) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else begin
            phase     <= PHASE_IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          phase     <= PHASE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------ core requests
  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_toggle <= 1'b0;
    end else if (phase == PHASE_ACCESS && link_access) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      request_data <= '0;
    end else if (phase == PHASE_ACCESS && request_mesh) begin
      request_data <= hwdata;
    end
  end

  // ------------------------------------------------------------ status inputs
  logic        busy_level;
  logic        busy_last;
  logic        panel_done_set;
  logic        pixel_running;
  logic [15:0] underrun_synced;
  logic [15:0] underrun_seen;
  logic [15:0] underrun_count;
  logic [15:0] underrun_value;
  logic        underrun_set;
  logic        underrun_step;
  logic [1:0]  order_error_synced;
  logic [1:0]  order_error_seen;
  logic        order_error_set;
  logic        order_error_step;
  logic [1:0]  status_step;

  // The BUSY synchronizer clears only with the core, so that a core reset
  // shows as a fall (PANEL_DONE) and an hclk reset shows none.
  rlw_sync u_busy_sync (
    .clk      (hclk),
    .rst_n    (h_core_rst_n),
    .async_in (busy),
    .sync_out (busy_echo)
  );

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      busy_level <= 1'b0;
      busy_last  <= 1'b0;
    end else begin
      busy_level <= busy_echo;
      busy_last  <= busy_level;
    end
  end

  assign panel_done_set = busy_last & ~busy_level;

  // The underrun count's synchronizer and last-seen copy have no reset, so
  // an hclk reset keeps them. The pixel side clears the count at a pix_clk
  // edge, and pixel_running, which samples the carried pixel reset, holds
  // the reading at 0 and masks the change until the count has settled.
  rlw_sync #(
    .WIDTH (16)
  ) u_underrun_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (underrun_gray),
    .sync_out (underrun_synced)
  );

  always_ff @(posedge hclk) begin
    pixel_running <= h_pix_rst_n;
    underrun_seen <= underrun_synced;
  end

  assign underrun_set = pixel_running & (underrun_synced != underrun_seen);

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      underrun_step <= 1'b0;
    end else begin
      underrun_step <= underrun_set;
    end
  end

  // The order error count and its last-seen copy clear with the core only,
  // so an hclk reset leaves both alone. Its change is registered in the
  // core's reset group, so that the count's own reset cannot glitch an
  // interrupt, then taken by one flop in the hclk group.
  rlw_sync #(
    .WIDTH (2)
  ) u_order_error_sync (
    .clk      (hclk),
    .rst_n    (h_core_rst_n),
    .async_in (order_error_gray),
    .sync_out (order_error_synced)
  );

  always_ff @(posedge hclk or negedge h_core_rst_n) begin
    if (!h_core_rst_n) begin
      order_error_seen <= '0;
    end else begin
      order_error_seen <= order_error_synced;
    end
  end

  assign order_error_set = order_error_synced != order_error_seen;

  always_ff @(posedge hclk or negedge h_core_rst_n) begin
    if (!h_core_rst_n) begin
      order_error_step <= 1'b0;
    end else begin
      order_error_step <= order_error_set;
    end
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      status_step <= '0;
    end else begin
      status_step <= {order_error_step, underrun_step};
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      underrun_count[i] = ^(underrun_synced >> i);
    end
  end

  assign underrun_value = pixel_running ? underrun_count : 16'd0;

  // ------------------------------------------------------------ registers
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_clear;

  assign irq_clear = (register_write && request_address == INDEX_IRQ_STATUS)
                   ? hwdata[2:0] : 3'b000;

  // A bit set in the cycle of its clear stays set.
  assign irq_status_next = (irq_status & ~irq_clear)
                         | {status_step, panel_done_set};

  assign irq_enable_next = (register_write && request_address == INDEX_IRQ_ENABLE)
                         ? hwdata[2:0] : irq_enable;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      panel_rows_reg <= 16'd0;
      row_pitch_reg  <= 16'd1;
      row_recip_reg  <= 16'd0;
      col_pitch_reg  <= 11'd1024;
      col_recip_reg  <= 16'd64;
      mesh_rows_reg  <= 6'd1;
    end else if (register_write) begin
      case (request_address)
        INDEX_PANEL_ROWS: panel_rows_reg <= hwdata[15:0];
        INDEX_ROW_PITCH:  row_pitch_reg  <= hwdata[15:0];
        INDEX_ROW_RECIP:  row_recip_reg  <= hwdata[15:0];
        INDEX_COL_PITCH:  col_pitch_reg  <= hwdata[10:0];
        INDEX_COL_RECIP:  col_recip_reg  <= hwdata[15:0];
        INDEX_MESH_ROWS:  mesh_rows_reg  <= hwdata[5:0];
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------ read data
  logic [31:0] register_value;

  always_comb begin
    case (request_address)
      INDEX_ID:             register_value = ID_VALUE;
      INDEX_STATUS:         register_value = {30'd0, ~core_ok, busy_level};
      INDEX_IRQ_STATUS:     register_value = {29'd0, irq_status};
      INDEX_IRQ_ENABLE:     register_value = {29'd0, irq_enable};
      INDEX_UNDERRUN_COUNT: register_value = {16'd0, underrun_value};
      INDEX_PANEL_ROWS:     register_value = {16'd0, panel_rows_reg};
      INDEX_ROW_PITCH:      register_value = {16'd0, row_pitch_reg};
      INDEX_ROW_RECIP:      register_value = {16'd0, row_recip_reg};
      INDEX_COL_PITCH:      register_value = {21'd0, col_pitch_reg};
      INDEX_COL_RECIP:      register_value = {16'd0, col_recip_reg};
      INDEX_MESH_ROWS:      register_value = {26'd0, mesh_rows_reg};
      default:              register_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      hrdata <= '0;
    end else if (register_read) begin
      hrdata <= register_value;
    end else if (phase == PHASE_WAIT && ack_taken && request_mesh && !request_write) begin
      hrdata <= ack_data;
    end
  end

  // ------------------------------------------------------------ assertions
  assert property (@(posedge hclk) disable iff (!h_rst_n)
    (phase != PHASE_IDLE) |-> !take)
    else $error("ahb_regs: address phase taken while a data phase waits");

endmodule
