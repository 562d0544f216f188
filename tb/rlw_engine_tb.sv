// ============================================================================
// rlw_engine_tb.sv : self-checking top-level testbench of rlw_engine
// ============================================================================

`timescale 1ns/1ps

module rlw_engine_tb;

  import rlw_model::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CONTROL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS         = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS     = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE     = 12'h010;
  localparam bit [11:0] ADDR_UNDERRUN_COUNT = 12'h014;
  localparam bit [11:0] ADDR_PANEL_ROWS     = 12'h020;
  localparam bit [11:0] ADDR_ROW_PITCH      = 12'h024;
  localparam bit [11:0] ADDR_ROW_RECIP      = 12'h028;
  localparam bit [11:0] ADDR_COL_PITCH      = 12'h02C;
  localparam bit [11:0] ADDR_COL_RECIP      = 12'h030;
  localparam bit [11:0] ADDR_MESH_ROWS      = 12'h034;
  localparam bit [11:0] ADDR_MESH           = 12'h800;

  localparam int IRQ_PANEL_DONE  = 0;
  localparam int IRQ_UNDERRUN    = 1;
  localparam int IRQ_ORDER_ERROR = 2;

  localparam int KIND_IDLE  = 0;
  localparam int KIND_REG   = 1;
  localparam int KIND_START = 2;
  localparam int KIND_MESH  = 3;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int READY_HIGH    = 0;
  localparam int READY_LOW     = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_STRETCH = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_PIX  = 2;
  localparam int RESET_AHB  = 4;
  localparam int RESET_ALL  = 7;

  localparam int RESET_NS = 60;
  localparam int WAIT_MAX = 200;

  // BUSY falls once the last word of a panel is in the FIFO, so at most the
  // 256 FIFO words and the three words of the output registers can still be
  // owed to the port. The lag covers the hclk synchronizer of BUSY and one
  // poll of two registers.
  localparam int FIFO_HELD_MAX = 259;
  localparam int BUSY_LAG_NS   = 400;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic core_clk;
  logic core_rst_n;
  logic pix_clk;
  logic pix_rst_n;
  logic hclk;
  logic hresetn;

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;

  logic [63:0] pix_data;
  logic        pix_valid;
  logic        pix_row_start;
  logic        pix_ready;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  rlw_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_row_start (pix_row_start),
    .pix_ready     (pix_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control and failures
  // --------------------------------------------------------------------------

  string test_name;
  int    errors        = 0;
  bit    random_inputs = 0;
  int    seed          = 0;
  real   period_ns     = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 50)
      $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("rows %0d, words %0d, beats %0d, panels %0d, AHB transfers %0d with %0d ERROR, resets %0d %0d %0d",
             rows_delivered, words_delivered, beats_accepted, panels_started, ahb_transfers, ahb_errors_seen,
             core_resets, pix_resets, ahb_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int core_period_ps = 0;
  int pix_period_ps  = 0;
  int hclk_period_ps = 0;

  initial begin
    core_clk = 1'b0;
    wait (core_period_ps > 0);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  // the three clocks start with unrelated phases
  initial begin
    pix_clk = 1'b0;
    wait (pix_period_ps > 0);
    #3.1ns;
    forever begin
      #((pix_period_ps - pix_period_ps / 2) * 1ps) pix_clk = 1'b1;
      #((pix_period_ps / 2) * 1ps) pix_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (hclk_period_ps > 0);
    #5.3ns;
    forever begin
      #((hclk_period_ps - hclk_period_ps / 2) * 1ps) hclk = 1'b1;
      #((hclk_period_ps / 2) * 1ps) hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // reset_acted_* open the output checks of a domain once its reset has
  // been applied, since no output is judged before that.
  bit reset_acted_core = 0;
  bit reset_acted_pix  = 0;
  bit reset_acted_ahb  = 0;
  int core_resets      = 0;
  int pix_resets       = 0;
  int ahb_resets       = 0;

  task automatic assert_resets(int which);
    if (which & RESET_CORE) begin
      core_rst_n = 1'b0;
      core_resets++;
    end
    if (which & RESET_PIX) begin
      pix_rst_n = 1'b0;
      pix_resets++;
    end
    if (which & RESET_AHB) begin
      hresetn = 1'b0;
      ahb_resets++;
    end
  endtask

  task automatic release_resets(int which);
    if (which & RESET_CORE)
      core_rst_n = 1'b1;
    if (which & RESET_PIX)
      pix_rst_n = 1'b1;
    if (which & RESET_AHB)
      hresetn = 1'b1;
  endtask

  // Pulse of the given length in ns
  task automatic pulse_resets(int which, int length_ns);
    assert_resets(which);
    #(length_ns * 1ns);
    release_resets(which);
  endtask

  always @(posedge core_clk)
    if (!core_rst_n)
      reset_acted_core <= 1'b1;

  always @(posedge pix_clk)
    if (!pix_rst_n)
      reset_acted_pix <= 1'b1;

  always @(posedge hclk)
    if (!hresetn)
      reset_acted_ahb <= 1'b1;

  // --------------------------------------------------------------------------
  // Control outputs after reset
  // --------------------------------------------------------------------------

  // A reset asserted at a clock edge is judged from the next edge on
  bit core_reset_held = 0;
  bit pix_reset_held  = 0;
  bit ahb_reset_held  = 0;

  always @(posedge core_clk) begin
    if (reset_acted_core) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (core_reset_held && !core_rst_n && s_axis_tready)
        fail("s_axis_tready high during core reset");
    end
    core_reset_held <= !core_rst_n;
  end

  always @(posedge pix_clk) begin
    if (reset_acted_pix) begin
      if ($isunknown({pix_valid, pix_row_start}))
        fail("pix_valid or pix_row_start is unknown");
      if (pix_reset_held && (!pix_rst_n || !core_rst_n) && pix_valid)
        fail("pix_valid high during pixel or core reset");
    end
    pix_reset_held <= !pix_rst_n || !core_rst_n;
  end

  always @(posedge hclk) begin
    if (reset_acted_ahb) begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail("hreadyout, hresp or irq is unknown");
      if (ahb_reset_held && !hresetn && (hreadyout || hresp || irq))
        fail($sformatf("AHB outputs active during hresetn: hreadyout %b hresp %b irq %b",
                       hreadyout, hresp, irq));
    end
    ahb_reset_held <= !hresetn;
  end

  // --------------------------------------------------------------------------
  // Stream driver
  // --------------------------------------------------------------------------

  typedef bit [63:0] beats_t[$];

  typedef struct {
    bit [63:0] data;
    bit        last;
  } beat_t;

  beat_t stream_queue[$];
  int    stream_gap_percent   = 0;
  bit    stream_clear_request = 0;
  int    beats_accepted       = 0;

  task automatic send_row(beats_t beats);
    beat_t beat;
    foreach (beats[i]) begin
      beat.data = beats[i];
      beat.last = (i == beats.size() - 1);
      stream_queue.push_back(beat);
    end
  endtask

  // Beats as given, tlast only where the caller puts it
  task automatic send_beats(beats_t beats, int last_index);
    beat_t beat;
    foreach (beats[i]) begin
      beat.data = beats[i];
      beat.last = (i == last_index);
      stream_queue.push_back(beat);
    end
  endtask

  task automatic wait_stream_empty(int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((stream_queue.size() > 0) && ($realtime < deadline))
      @(posedge core_clk);
    if (stream_queue.size() > 0)
      fail($sformatf("stream stalled with %0d beats left", stream_queue.size()));
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
  end

  // tvalid holds until the beat is taken; idle cycles carry random data
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready && (stream_queue.size() > 0) && !random_inputs)
      void'(stream_queue.pop_front());
    if (random_inputs) begin
      s_axis_tvalid <= 1'($urandom);
      s_axis_tdata  <= {$urandom, $urandom};
      s_axis_tlast  <= 1'($urandom);
    end else if (stream_clear_request) begin
      stream_queue.delete();
      stream_clear_request = 1'b0;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= {$urandom, $urandom};
      s_axis_tlast  <= 1'($urandom);
    end else if (s_axis_tvalid && !s_axis_tready) begin
      // hold
    end else if ((stream_queue.size() > 0) &&
                 ((stream_gap_percent == 0) || ($urandom_range(99) >= stream_gap_percent))) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= stream_queue[0].data;
      s_axis_tlast  <= stream_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= {$urandom, $urandom};
      s_axis_tlast  <= 1'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // Rows and panels
  // --------------------------------------------------------------------------

  int        mesh_columns         = 0;
  warp_model panel_model;
  bit [63:0] partial_row[$];
  bit        discarding           = 0;
  bit [63:0] waiting_beats[$];
  int        waiting_lengths[$];
  int        panel_remaining      = 0;
  int        panel_y              = 0;
  int        panels_started       = 0;
  bit        order_error_expected = 0;
  bit        order_error_known    = 0;
  int        order_error_rows     = 0;
  bit        panel_done_clear     = 0;
  bit        panel_done_watch     = 0;
  int        panel_resets         = 0;
  int        row_serial           = 0;

  bit [63:0] expected_words[$];
  int        expected_serials[$];
  int        expected_rows[$];

  // Rows wait until a panel takes them, then get the expected words
  function automatic void assign_rows();
    beats_t beats;
    int     count;
    while ((waiting_lengths.size() > 0) && (panel_remaining > 0)) begin
      count = waiting_lengths.pop_front();
      beats.delete();
      repeat (count)
        beats.push_back(waiting_beats.pop_front());
      panel_model.warp_row(panel_y, beats);
      foreach (panel_model.words[w])
        expected_words.push_back(panel_model.words[w]);
      expected_serials.push_back(row_serial);
      expected_rows.push_back(panel_y);
      row_serial++;
      if (panel_model.order_error) begin
        order_error_expected = 1'b1;
        order_error_rows++;
      end
      panel_y++;
      panel_remaining--;
    end
  endfunction

  function automatic void row_complete();
    foreach (partial_row[i])
      waiting_beats.push_back(partial_row[i]);
    waiting_lengths.push_back(partial_row.size());
    partial_row.delete();
    assign_rows();
  endfunction

  // Row assembly from accepted beats; beat 512 ends a row without tlast
  always @(posedge core_clk)
    if (core_rst_n && s_axis_tvalid && s_axis_tready && !random_inputs) begin
      beats_accepted++;
      if (discarding) begin
        if (s_axis_tlast)
          discarding = 1'b0;
      end else begin
        partial_row.push_back(s_axis_tdata);
        if (s_axis_tlast || (partial_row.size() == MAX_BEATS)) begin
          discarding = !s_axis_tlast;
          row_complete();
        end
      end
    end

  // --------------------------------------------------------------------------
  // Pixel port
  // --------------------------------------------------------------------------

  int ready_mode    = 0;
  int ready_percent = 0;
  int ready_stretch = 0;
  int stretch_count = 0;

  int        port_word          = 0;
  bit        in_row             = 0;
  bit        resync             = 0;
  int        rows_skipped       = 0;
  int        underruns          = 0;
  int        underruns_counted  = 0;
  int        underrun_burst     = 0;
  int        underrun_burst_max = 0;
  int        words_delivered    = 0;
  int        rows_delivered     = 0;
  realtime   row_start_times[$];
  bit        held_valid         = 0;
  bit [63:0] held_data          = 0;
  bit        held_start         = 0;

  // Modulator
  initial
    pix_ready = 1'b0;

  always @(posedge pix_clk)
    if (random_inputs)
      pix_ready <= 1'($urandom);
    else case (ready_mode)
      READY_HIGH:    pix_ready <= 1'b1;
      READY_LOW:     pix_ready <= 1'b0;
      READY_RANDOM:  pix_ready <= ($urandom_range(99) < ready_percent);
      READY_STRETCH: begin
        stretch_count++;
        if (stretch_count >= ready_stretch) begin
          stretch_count = 0;
          pix_ready <= !pix_ready;
        end
      end
      default:       pix_ready <= 1'b1;
    endcase

  function automatic void take_word(bit [63:0] data, bit row_start);
    bit [63:0] expected;
    int        found;

    if (resync) begin
      resync = 1'b0;
      if (!row_start)
        fail("first word after a pixel reset is not a row start");
      found = -1;
      for (int k = 0; k <= 2; k++)
        if ((found < 0) && (expected_words.size() > k * WORDS) &&
            (expected_words[k * WORDS] == data))
          found = k;
      if (found < 0) begin
        fail($sformatf("no pending row matches word 0 %h after a pixel reset", data));
        found = 0;
      end
      rows_skipped += found;
      repeat (found * WORDS)
        void'(expected_words.pop_front());
      repeat (found) begin
        void'(expected_serials.pop_front());
        void'(expected_rows.pop_front());
      end
    end

    words_delivered++;
    if (expected_words.size() == 0) begin
      fail($sformatf("word %h delivered with no row expected", data));
      return;
    end

    expected = expected_words.pop_front();
    if (data !== expected)
      fail($sformatf("row %0d (panel row %0d) word %0d: expected %h seen %h",
                     expected_serials[0], expected_rows[0], port_word, expected, data));
    if (row_start !== (port_word == 0))
      fail($sformatf("row %0d word %0d: pix_row_start %b", expected_serials[0], port_word, row_start));

    if (port_word == 0) begin
      in_row = 1'b1;
      row_start_times.push_back($realtime);
    end
    port_word++;
    if (port_word == WORDS) begin
      port_word = 0;
      in_row    = 1'b0;
      rows_delivered++;
      void'(expected_serials.pop_front());
      void'(expected_rows.pop_front());
    end
  endfunction

  always @(posedge pix_clk)
    if (!pix_rst_n || !core_rst_n) begin
      held_valid     = 1'b0;
      underrun_burst = 0;
    end else if (reset_acted_pix && reset_acted_core) begin
      if (held_valid) begin
        if (!pix_valid)
          fail("pix_valid fell before its word was taken");
        else if ((pix_data !== held_data) || (pix_row_start !== held_start))
          fail("pix_data or pix_row_start changed while pix_ready was low");
      end

      if (in_row && pix_ready && !pix_valid) begin
        underruns++;
        underruns_counted++;
        underrun_burst++;
        if (underrun_burst > underrun_burst_max)
          underrun_burst_max = underrun_burst;
      end else begin
        underrun_burst = 0;
      end

      if (pix_valid && pix_ready)
        take_word(pix_data, pix_row_start);

      held_valid = pix_valid && !pix_ready;
      held_data  = pix_data;
      held_start = pix_row_start;
    end

  // --------------------------------------------------------------------------
  // Reset effects on the expected traffic
  // --------------------------------------------------------------------------

  // The core reset loses every row in the engine, so nothing is expected
  // until the next panel.
  always @(negedge core_rst_n) begin
    partial_row.delete();
    discarding = 1'b0;
    waiting_beats.delete();
    waiting_lengths.delete();
    panel_remaining = 0;
    expected_words.delete();
    expected_serials.delete();
    expected_rows.delete();
    port_word         = 0;
    in_row            = 1'b0;
    resync            = 1'b0;
    held_valid        = 1'b0;
    order_error_known = 1'b0;
    panel_done_clear  = 1'b0;
  end

  // The pixel reset drops the row at the port and possibly the next one,
  // so the first word after it is matched against the pending rows.
  always @(negedge pix_rst_n) begin
    underruns_counted = 0;
    in_row            = 1'b0;
    held_valid        = 1'b0;
    if (core_rst_n) begin
      if (port_word != 0) begin
        repeat (WORDS - port_word)
          void'(expected_words.pop_front());
        void'(expected_serials.pop_front());
        void'(expected_rows.pop_front());
      end
      port_word = 0;
      resync    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Register and mesh shadows
  // --------------------------------------------------------------------------

  bit [31:0] shadow_irq_enable = 0;
  bit [31:0] shadow_panel_rows = 0;
  bit [31:0] shadow_row_pitch  = 0;
  bit [31:0] shadow_row_recip  = 0;
  bit [31:0] shadow_col_pitch  = 0;
  bit [31:0] shadow_col_recip  = 0;
  bit [31:0] shadow_mesh_rows  = 0;

  bit [31:0] mesh_words     [512];
  bit [31:0] mesh_other     [512];
  bit        mesh_uncertain [512];

  function automatic void reset_shadow();
    shadow_irq_enable = 0;
    shadow_panel_rows = 0;
    shadow_row_pitch  = 1;
    shadow_row_recip  = 0;
    shadow_col_pitch  = 1024;
    shadow_col_recip  = 64;
    shadow_mesh_rows  = 1;
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] addr);
    case (addr)
      ADDR_IRQ_ENABLE: return 32'h0000_0007;
      ADDR_PANEL_ROWS: return 32'h0000_FFFF;
      ADDR_ROW_PITCH:  return 32'h0000_FFFF;
      ADDR_ROW_RECIP:  return 32'h0000_FFFF;
      ADDR_COL_PITCH:  return 32'h0000_07FF;
      ADDR_COL_RECIP:  return 32'h0000_FFFF;
      ADDR_MESH_ROWS:  return 32'h0000_003F;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] value;
    value = data & register_mask(addr);
    case (addr)
      ADDR_IRQ_ENABLE: shadow_irq_enable = value;
      ADDR_PANEL_ROWS: shadow_panel_rows = value;
      ADDR_ROW_PITCH:  shadow_row_pitch  = value;
      ADDR_ROW_RECIP:  shadow_row_recip  = value;
      ADDR_COL_PITCH:  shadow_col_pitch  = value;
      ADDR_COL_RECIP:  shadow_col_recip  = value;
      ADDR_MESH_ROWS:  shadow_mesh_rows  = value;
      default:         ;
    endcase
  endfunction

  // Value a read returns; care is cleared on bits that change by themselves
  function automatic void shadow_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] care);
    care = '1;
    case (addr)
      ADDR_ID:             begin
                             value = {16'h5257, 8'(mesh_columns), 8'h01};
                             if (mesh_columns == 0)
                               care = 32'hFFFF_00FF;
                           end
      ADDR_STATUS:         begin value = 0; care = 32'hFFFF_FFFC; end
      ADDR_IRQ_STATUS:     begin value = 0; care = 32'hFFFF_FFF8; end
      ADDR_UNDERRUN_COUNT: begin value = 0; care = 32'hFFFF_0000; end
      ADDR_IRQ_ENABLE:     value = shadow_irq_enable;
      ADDR_PANEL_ROWS:     value = shadow_panel_rows;
      ADDR_ROW_PITCH:      value = shadow_row_pitch;
      ADDR_ROW_RECIP:      value = shadow_row_recip;
      ADDR_COL_PITCH:      value = shadow_col_pitch;
      ADDR_COL_RECIP:      value = shadow_col_recip;
      ADDR_MESH_ROWS:      value = shadow_mesh_rows;
      default:             value = 0;
    endcase
  endfunction

  function automatic bit [3:0] mesh_lanes(bit [11:0] addr, bit [2:0] size);
    if (size == 0)
      return 4'b0001 << addr[1:0];
    if (size == 1)
      return addr[1] ? 4'b1100 : 4'b0011;
    return 4'b1111;
  endfunction

  function automatic bit [31:0] merge_lanes(bit [31:0] old_word, bit [31:0] data, bit [3:0] lanes);
    bit [31:0] word;
    word = old_word;
    for (int b = 0; b < 4; b++)
      if (lanes[b])
        word[8 * b +: 8] = data[8 * b +: 8];
    return word;
  endfunction

  function automatic shortint mesh_node(int n);
    return shortint'(mesh_words[(n % NODES) / 2][16 * (n % 2) +: 16]);
  endfunction

  always @(negedge hresetn) begin
    reset_shadow();
    order_error_known = 1'b0;
    panel_done_clear  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  typedef struct {
    int        id;
    bit [11:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        select;
    bit [1:0]  trans;
    int        kind;
    int        expect_response;
    bit [31:0] rdata_expected;
    bit [31:0] rdata_care;
    bit [31:0] mesh_new;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int           ahb_next_id       = 0;
  bit           ahb_done    [int];
  bit           ahb_error   [int];
  bit [31:0]    ahb_rdata   [int];

  bit           address_active         = 0;
  ahb_request_t address_request;
  bit           data_active            = 0;
  ahb_request_t data_request;
  bit [1:0]     data_pattern[$];
  int           ahb_cycles_after_reset = 0;
  int           ahb_transfers          = 0;
  int           ahb_errors_seen        = 0;
  bit           ahb_idle_random        = 0;

  function automatic void ahb_abort(ahb_request_t request);
    ahb_done[request.id]    = 1'b1;
    ahb_error[request.id]   = 1'b0;
    if ((request.kind == KIND_MESH) && request.write && (request.expect_response != EXPECT_ERROR)) begin
      mesh_uncertain[request.addr[10:2]] = 1'b1;
      mesh_other[request.addr[10:2]]     = request.mesh_new;
    end
  endfunction

  // Judge the wait states and response of one data phase
  function automatic void ahb_finish(ahb_request_t request, bit [31:0] rdata);
    int  cycles;
    bit  error;
    bit  formed;
    int  word;
    string name;

    cycles = data_pattern.size();
    error  = data_pattern[cycles - 1][0];
    formed = 1'b1;
    if (error) begin
      if ((cycles < 2) || (data_pattern[cycles - 2] != 2'b01))
        formed = 1'b0;
      for (int i = 0; i < cycles - 2; i++)
        if (data_pattern[i] != 2'b00)
          formed = 1'b0;
    end else begin
      for (int i = 0; i < cycles - 1; i++)
        if (data_pattern[i] != 2'b00)
          formed = 1'b0;
    end

    name = $sformatf("%s %s 0x%03h size %0d", request.write ? "write" : "read",
                     (request.kind == KIND_MESH) ? "mesh" :
                     (request.kind == KIND_START) ? "start" :
                     (request.kind == KIND_REG) ? "register" : "idle",
                     request.addr, request.size);

    if (!formed)
      fail($sformatf("%s: malformed response, %0d cycles", name, cycles));

    case (request.kind)
      KIND_IDLE:
        if ((cycles != 1) || error)
          fail($sformatf("%s: %0d cycles, hresp %b, expected zero-wait OKAY", name, cycles, error));
      KIND_REG:
        if ((cycles != 2) || error)
          fail($sformatf("%s: %0d cycles, hresp %b, expected one wait state and OKAY", name, cycles, error));
      default:
        case (request.expect_response)
          EXPECT_OKAY:
            if (error || (cycles < 2))
              fail($sformatf("%s: %0d cycles, hresp %b, expected OKAY after wait states", name, cycles, error));
          // START is only known from hwdata in the data phase, so its
          // ERROR may follow one wait state
          EXPECT_ERROR:
            if (!error || ((request.kind == KIND_MESH) && (cycles != 2)))
              fail($sformatf("%s: %0d cycles, hresp %b, expected ERROR in two cycles", name, cycles, error));
          default:
            ;
        endcase
    endcase

    ahb_done[request.id]  = 1'b1;
    ahb_error[request.id] = error;
    ahb_rdata[request.id] = rdata;
    if (error)
      ahb_errors_seen++;

    if (request.kind == KIND_MESH) begin
      word = request.addr[10:2];
      if (request.write) begin
        if ((request.expect_response == EXPECT_EITHER) && !error) begin
          mesh_words[word]     = request.mesh_new;
          mesh_uncertain[word] = 1'b0;
        end else if (error && (request.expect_response != EXPECT_ERROR)) begin
          mesh_uncertain[word] = 1'b1;
          mesh_other[word]     = request.mesh_new;
        end
      end else if (!error) begin
        if ($isunknown(rdata))
          fail($sformatf("%s: unknown hrdata", name));
        else if (mesh_uncertain[word]) begin
          if ((rdata != mesh_words[word]) && (rdata != mesh_other[word]))
            fail($sformatf("%s: read %h, expected %h or %h", name, rdata, mesh_words[word], mesh_other[word]));
          mesh_words[word]     = rdata;
          mesh_uncertain[word] = 1'b0;
        end else if (rdata != mesh_words[word])
          fail($sformatf("%s: read %h, expected %h", name, rdata, mesh_words[word]));
      end
    end else if (!request.write && (request.kind == KIND_REG)) begin
      if ($isunknown(rdata))
        fail($sformatf("%s: unknown hrdata", name));
      else if (((rdata ^ request.rdata_expected) & request.rdata_care) != 0)
        fail($sformatf("%s: read %h, expected %h (mask %h)", name, rdata,
                       request.rdata_expected, request.rdata_care));
    end
  endfunction

  function automatic void drive_idle();
    bit select;
    if (ahb_idle_random) begin
      select = 1'($urandom);
      hsel   <= select;
      htrans <= select ? 2'($urandom_range(1)) : 2'($urandom);
      haddr  <= 12'($urandom);
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom_range(2));
    end else begin
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end
  endfunction

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk)
    if (random_inputs) begin
      hsel   <= 1'($urandom);
      haddr  <= 12'($urandom);
      htrans <= 2'($urandom);
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
      hwdata <= $urandom;
    end else if (!hresetn) begin
      if (data_active)
        ahb_abort(data_request);
      if (address_active)
        ahb_abort(address_request);
      data_active            = 1'b0;
      address_active         = 1'b0;
      ahb_cycles_after_reset = 0;
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end else begin
      ahb_cycles_after_reset++;

      // data phase that ends at this edge
      if (data_active) begin
        data_pattern.push_back({hreadyout, hresp});
        if (hreadyout) begin
          ahb_finish(data_request, hrdata);
          data_active = 1'b0;
        end else if (data_pattern.size() > WAIT_MAX) begin
          fail($sformatf("transfer at 0x%03h got no response", data_request.addr));
          ahb_abort(data_request);
          data_active = 1'b0;
        end
      end else if (reset_acted_ahb) begin
        if (hresp)
          fail("hresp high with no transfer in its data phase");
        if (!hreadyout && (ahb_cycles_after_reset > 4))
          fail("hreadyout low with no transfer in its data phase");
      end

      // address phase
      if (hreadyout && address_active) begin
        data_active    = 1'b1;
        data_request   = address_request;
        address_active = 1'b0;
        data_pattern.delete();
        hwdata <= address_request.write ? address_request.wdata : $urandom;
        ahb_transfers++;
      end else if (hreadyout) begin
        hwdata <= $urandom;
      end
      if (!address_active && (ahb_queue.size() > 0)) begin
        address_request = ahb_queue.pop_front();
        address_active  = 1'b1;
        hsel   <= address_request.select;
        haddr  <= address_request.addr;
        htrans <= address_request.trans;
        hwrite <= address_request.write;
        hsize  <= address_request.size;
      end else if (!address_active) begin
        drive_idle();
      end
    end

  // --------------------------------------------------------------------------
  // Bus transactions
  // --------------------------------------------------------------------------

  function automatic int ahb_issue(bit [11:0] addr, bit write, bit [2:0] size,
                                   bit [31:0] wdata, int expect_response);
    ahb_request_t request;
    int           word;

    request.id              = ahb_next_id++;
    request.addr            = addr;
    request.write           = write;
    request.size            = size;
    request.wdata           = wdata;
    request.select          = 1'b1;
    request.trans           = 2'b10;
    request.expect_response = expect_response;
    request.rdata_care      = '0;
    request.rdata_expected  = '0;
    request.mesh_new        = '0;

    if (addr >= ADDR_MESH) begin
      request.kind = KIND_MESH;
      word         = addr[10:2];
      if (write) begin
        request.mesh_new = merge_lanes(mesh_uncertain[word] ? mesh_other[word] : mesh_words[word],
                                       wdata, mesh_lanes(addr, size));
        if (expect_response == EXPECT_OKAY)
          mesh_words[word] = request.mesh_new;
        else if ((expect_response == EXPECT_EITHER) && !mesh_uncertain[word]) begin
          mesh_uncertain[word] = 1'b1;
          mesh_other[word]     = request.mesh_new;
        end
      end
    end else if ((addr == ADDR_CONTROL) && write && wdata[0]) begin
      request.kind = KIND_START;
    end else begin
      request.kind = KIND_REG;
      if (write)
        shadow_write(addr, wdata);
      else
        shadow_read(addr, request.rdata_expected, request.rdata_care);
    end

    ahb_done[request.id]    = 1'b0;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  // IDLE or BUSY with hsel high, or a transfer to another slave
  function automatic int ahb_issue_idle(bit select, bit [1:0] trans, bit [11:0] addr, bit write);
    ahb_request_t request;
    request.id              = ahb_next_id++;
    request.addr            = addr;
    request.write           = write;
    request.size            = 3'd2;
    request.wdata           = $urandom;
    request.select          = select;
    request.trans           = trans;
    request.kind            = KIND_IDLE;
    request.expect_response = EXPECT_OKAY;
    request.rdata_care      = '0;
    request.rdata_expected  = '0;
    request.mesh_new        = '0;
    ahb_done[request.id]    = 1'b0;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    int cycles;
    cycles = 0;
    while (!ahb_done[id] && (cycles < 2000)) begin
      @(posedge hclk);
      cycles++;
    end
    if (!ahb_done[id])
      fail($sformatf("AHB transfer %0d never completed", id));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    ahb_wait(ahb_issue(addr, 1'b1, 3'd2, data, EXPECT_OKAY));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int id;
    id = ahb_issue(addr, 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(id);
    data = ahb_rdata[id];
  endtask

  task automatic reg_check(bit [11:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic mesh_write(int word, bit [31:0] data);
    ahb_wait(ahb_issue(ADDR_MESH + 12'(4 * word), 1'b1, 3'd2, data, EXPECT_OKAY));
  endtask

  task automatic mesh_read(int word, output bit [31:0] data);
    int id;
    id = ahb_issue(ADDR_MESH + 12'(4 * word), 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(id);
    data = ahb_rdata[id];
  endtask

  task automatic mesh_check(int word);
    bit [31:0] data;
    mesh_read(word, data);
  endtask

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  shortint mesh_target[NODES];

  task automatic set_clocks(real pix_ns, real hclk_ns);
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    pix_period_ps  = $rtoi(pix_ns * 1000.0 + 0.5);
    hclk_period_ps = $rtoi(hclk_ns * 1000.0 + 0.5);
  endtask

  task automatic read_id();
    bit [31:0] id;
    int        request;
    request = ahb_issue(ADDR_ID, 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(request);
    id = ahb_rdata[request];
    if ((id[31:16] != 16'h5257) || (id[7:0] != 8'h01) || (id[15:8] < 17) || (id[15:8] > 49))
      fail($sformatf("ID reads %h", id));
    mesh_columns = (id[15:8] < 2) ? 2 : id[15:8];
    panel_model  = new(mesh_columns);
    reg_check(ADDR_ID);
  endtask

  // Power-up reset of every domain, then the column count from ID
  task automatic power_up(real pix_ns, real hclk_ns);
    set_clocks(pix_ns, hclk_ns);
    core_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    hresetn    = 1'b0;
    #200ns;
    release_resets(RESET_ALL);
    repeat (4) @(posedge hclk);
    read_id();
  endtask

  task automatic check_register_defaults();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_IRQ_ENABLE);
    reg_check(ADDR_PANEL_ROWS);
    reg_check(ADDR_ROW_PITCH);
    reg_check(ADDR_ROW_RECIP);
    reg_check(ADDR_COL_PITCH);
    reg_check(ADDR_COL_RECIP);
    reg_check(ADDR_MESH_ROWS);
  endtask

  task automatic program_settings(int panel_rows, int row_pitch, int row_recip,
                                  int col_pitch, int col_recip, int mesh_rows);
    int last;
    void'(ahb_issue(ADDR_PANEL_ROWS, 1'b1, 3'd2, panel_rows, EXPECT_OKAY));
    void'(ahb_issue(ADDR_ROW_PITCH,  1'b1, 3'd2, row_pitch,  EXPECT_OKAY));
    void'(ahb_issue(ADDR_ROW_RECIP,  1'b1, 3'd2, row_recip,  EXPECT_OKAY));
    void'(ahb_issue(ADDR_COL_PITCH,  1'b1, 3'd2, col_pitch,  EXPECT_OKAY));
    void'(ahb_issue(ADDR_COL_RECIP,  1'b1, 3'd2, col_recip,  EXPECT_OKAY));
    last = ahb_issue(ADDR_MESH_ROWS, 1'b1, 3'd2, mesh_rows,  EXPECT_OKAY);
    ahb_wait(last);
  endtask

  // Mesh words covering nodes 0 to nodes - 1, from mesh_target
  task automatic program_mesh(int nodes);
    int last;
    last = -1;
    for (int word = 0; word < (nodes + 1) / 2; word++)
      last = ahb_issue(ADDR_MESH + 12'(4 * word), 1'b1, 3'd2,
                       {mesh_target[2 * word + 1], mesh_target[2 * word]}, EXPECT_OKAY);
    if (last >= 0)
      ahb_wait(last);
  endtask

  function automatic void fill_mesh_constant(int value);
    foreach (mesh_target[n])
      mesh_target[n] = shortint'(value);
  endfunction

  function automatic void fill_mesh_random(int amplitude);
    foreach (mesh_target[n])
      mesh_target[n] = shortint'($urandom_range(2 * amplitude) - amplitude);
  endfunction

  task automatic read_status(output bit busy, output bit core_reset);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    busy       = status[0];
    core_reset = status[1];
  endtask

  task automatic wait_not_busy(int limit_us);
    bit      busy;
    bit      core_reset;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status(busy, core_reset);
    while (busy && ($realtime < deadline))
      read_status(busy, core_reset);
    if (busy)
      fail("STATUS.BUSY stays high");
  endtask

  // Settings and used mesh nodes as the core captures them
  function automatic void capture_panel();
    int used;
    panel_model.settings.panel_rows = shadow_panel_rows;
    panel_model.settings.row_pitch  = shadow_row_pitch;
    panel_model.settings.row_recip  = shadow_row_recip;
    panel_model.settings.col_pitch  = shadow_col_pitch;
    panel_model.settings.col_recip  = shadow_col_recip;
    panel_model.settings.mesh_rows  = shadow_mesh_rows;
    used = ((shadow_mesh_rows == 0) ? 1 : shadow_mesh_rows) * mesh_columns;
    for (int n = 0; n < NODES; n++) begin
      panel_model.mesh[n] = mesh_node(n);
      if ((n < used) && mesh_uncertain[n / 2])
        fail($sformatf("bench: mesh node %0d is not known at panel start", n));
    end
  endfunction

  function automatic bit busy_expected();
    return (panel_remaining > 0) || (expected_words.size() > 0);
  endfunction

  function automatic void open_panel();
    panel_remaining  = panel_model.settings.panel_rows;
    panel_y          = 0;
    panel_done_watch = 1'b0;
    panel_resets     = core_resets + pix_resets + ahb_resets;
    panels_started++;
    assign_rows();
  endfunction

  // Words of the open panel not yet taken at the port
  function automatic int panel_words_left();
    return expected_words.size() + panel_remaining * WORDS;
  endfunction

  // BUSY and PANEL_DONE against the words still owed to the port. A reset
  // since the panel opened leaves nothing to judge.
  realtime drained_time = -1.0;

  task automatic poll_busy(output bit busy);
    bit [31:0] irq_status;
    bit        core_reset;
    bit        drained;
    bit        judged;
    int        left;

    drained = (panel_words_left() == 0);
    if (!drained)
      drained_time = -1.0;
    else if (drained_time < 0.0)
      drained_time = $realtime;
    reg_read(ADDR_IRQ_STATUS, irq_status);
    read_status(busy, core_reset);
    left   = panel_words_left();
    judged = (core_resets + pix_resets + ahb_resets == panel_resets) && core_rst_n && pix_rst_n && hresetn;
    if (!judged)
      return;

    if (!busy && (left > FIFO_HELD_MAX))
      fail($sformatf("STATUS.BUSY low with %0d words of the panel still to come at the port", left));
    if (busy && drained && ($realtime - drained_time > BUSY_LAG_NS * 1.0))
      fail($sformatf("STATUS.BUSY still high %0.0f ns after the port took the panel's last word",
                     $realtime - drained_time));
    if (busy && panel_done_watch && irq_status[IRQ_PANEL_DONE])
      fail("IRQ_STATUS.PANEL_DONE set before STATUS.BUSY fell");
  endtask

  // A panel with rows lasts at least one row time, so BUSY must be seen
  // high and PANEL_DONE still clear just after the start.
  task automatic start_panel();
    int        request;
    bit [31:0] status;
    wait_not_busy(200);
    capture_panel();
    open_panel();
    request = ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_OKAY);
    ahb_wait(request);
    if (panel_model.settings.panel_rows != 0) begin
      repeat (4) @(posedge hclk);
      check_status(1'b1, 1'b0);
      if (panel_done_clear) begin
        reg_read(ADDR_IRQ_STATUS, status);
        if (status[IRQ_PANEL_DONE])
          fail("PANEL_DONE set while a panel runs");
        panel_done_watch = 1'b1;
      end
    end
    panel_done_clear = 1'b0;
  endtask

  task automatic wait_words_done(int limit_us);
    realtime deadline;
    bit      busy;
    deadline = $realtime + limit_us * 1000.0;
    while ((panel_words_left() > 0) && ($realtime < deadline))
      poll_busy(busy);
    if (expected_words.size() > 0)
      fail($sformatf("%0d expected words never delivered (row %0d at word %0d)",
                     expected_words.size(), expected_serials.size() ? expected_serials[0] : -1, port_word));
    if (panel_remaining > 0)
      fail($sformatf("panel still waits for %0d rows", panel_remaining));
  endtask

  task automatic wait_rows_delivered(int rows, int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((rows_delivered < rows) && ($realtime < deadline))
      @(posedge pix_clk);
    if (rows_delivered < rows)
      fail($sformatf("%0d rows delivered, expected %0d by now", rows_delivered, rows));
  endtask

  task automatic wait_port_word(int word, int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((port_word != word) && ($realtime < deadline))
      @(posedge pix_clk);
    if (port_word != word)
      fail($sformatf("port never reached word %0d", word));
  endtask

  task automatic wait_underruns(int count, int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((underruns_counted <= count) && ($realtime < deadline))
      @(posedge pix_clk);
    if (underruns_counted <= count)
      fail($sformatf("only %0d underruns, expected more than %0d", underruns_counted, count));
  endtask

  // Clear the given IRQ_STATUS bits and check that they fall
  task automatic clear_irq(bit [2:0] bits);
    bit [31:0] status;
    reg_write(ADDR_IRQ_STATUS, bits);
    if (bits[IRQ_PANEL_DONE] && !busy_expected())
      panel_done_clear = 1'b1;
    reg_read(ADDR_IRQ_STATUS, status);
    if ((status[2:0] & bits) != 0)
      fail($sformatf("IRQ_STATUS %b after clearing %b", status[2:0], bits));
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE a few cycles after any change
  task automatic check_irq();
    bit [31:0] status;
    reg_read(ADDR_IRQ_STATUS, status);
    repeat (3) @(posedge hclk);
    if (irq !== |(status[2:0] & shadow_irq_enable[2:0]))
      fail($sformatf("irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status[2:0], shadow_irq_enable[2:0]));
  endtask

  // End of a panel: BUSY falls, PANEL_DONE and ORDER_ERROR as the model says
  task automatic finish_panel(int limit_us);
    bit [31:0] status;
    bit        busy;
    realtime   deadline;
    wait_words_done(limit_us);
    deadline = $realtime + 20000.0;
    poll_busy(busy);
    while (busy && ($realtime < deadline))
      poll_busy(busy);
    if (busy)
      fail("STATUS.BUSY stays high");
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_PANEL_DONE])
      fail("IRQ_STATUS.PANEL_DONE not set at the end of a panel");
    if (order_error_known && (status[IRQ_ORDER_ERROR] != order_error_expected))
      fail($sformatf("IRQ_STATUS.ORDER_ERROR %b, the model has %0d rows with order errors",
                     status[IRQ_ORDER_ERROR], order_error_rows));
    check_irq();
    clear_irq(3'b101);
    order_error_expected = 1'b0;
    order_error_known    = 1'b1;
    order_error_rows     = 0;
  endtask

  // Underrun count and flag against the count seen at the port
  task automatic check_underruns();
    bit [31:0] count;
    bit [31:0] status;
    repeat (6) @(posedge hclk);
    reg_read(ADDR_UNDERRUN_COUNT, count);
    if (count != (underruns_counted % 65536))
      fail($sformatf("UNDERRUN_COUNT %0d, %0d underrun cycles seen at the port", count, underruns_counted));
    reg_read(ADDR_IRQ_STATUS, status);
    if (underruns_counted != 0 && !status[IRQ_UNDERRUN])
      fail("IRQ_STATUS.UNDERRUN not set after underruns");
  endtask

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  function automatic beats_t pack_runs(int starts[$], int ends[$]);
    beats_t beats;
    for (int i = 0; i < starts.size(); i += 2) begin
      if (i + 1 < starts.size())
        beats.push_back(make_beat(starts[i], ends[i], starts[i + 1], ends[i + 1]));
      else
        beats.push_back(make_beat(starts[i], ends[i], 0, 0));
    end
    if (beats.size() == 0)
      beats.push_back(make_beat(0, 0, 0, 0));
    return beats;
  endfunction

  // 1,024 runs of 16 pixels every 32 pixels, four transitions a word
  function automatic beats_t full_row(int offset);
    int starts[$];
    int ends[$];
    for (int i = 0; i < 1024; i++) begin
      starts.push_back(32 * i + offset);
      ends.push_back(32 * i + offset + 16);
    end
    return pack_runs(starts, ends);
  endfunction

  function automatic beats_t blank_row(bit variant);
    beats_t beats;
    beats.push_back(variant ? make_beat(9000, 4000, 77, 77) : make_beat(0, 0, 0, 0));
    return beats;
  endfunction

  // Ascending runs at random places between first and last
  function automatic beats_t random_row(int runs, int first, int last);
    int points[$];
    int starts[$];
    int ends[$];
    repeat (2 * runs)
      points.push_back($urandom_range(last, first));
    points.sort();
    for (int i = 0; i + 1 < points.size(); i += 2)
      if (points[i + 1] > points[i]) begin
        starts.push_back(points[i]);
        ends.push_back(points[i + 1]);
      end
    return pack_runs(starts, ends);
  endfunction

  // Runs of the given length and gap, many transitions in each word
  function automatic beats_t dense_row(int first, int runs, int length, int gap);
    int starts[$];
    int ends[$];
    for (int i = 0; i < runs; i++) begin
      starts.push_back(first + i * (length + gap));
      ends.push_back(first + i * (length + gap) + length);
    end
    return pack_runs(starts, ends);
  endfunction

  // Overlapping runs in any order
  function automatic beats_t shuffled_row(int runs);
    int starts[$];
    int ends[$];
    int start;
    repeat (runs) begin
      start = $urandom_range(32000);
      starts.push_back(start);
      ends.push_back(start + $urandom_range(700, 1));
    end
    return pack_runs(starts, ends);
  endfunction

  // Row told apart from others by its first run
  function automatic beats_t marked_row(int mark, int runs);
    int starts[$];
    int ends[$];
    starts.push_back(2);
    ends.push_back(3 + mark % 40);
    for (int i = 1; i < runs; i++) begin
      starts.push_back(100 + i * (32000 / runs) + $urandom_range(20));
      ends.push_back(100 + i * (32000 / runs) + 40 + $urandom_range(100));
    end
    return pack_runs(starts, ends);
  endfunction

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  // Smooth mesh of a few pixels over three mesh rows
  function automatic void fill_mesh_smooth(int amplitude);
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < mesh_columns; c++)
        mesh_target[r * mesh_columns + c] =
          shortint'(((c * 7 + r * 13) % 17 - 8) * amplitude / 8);
  endfunction

  task automatic run_workload();
    int panel_rows[3]  = '{5, 4, 6};
    int row_pitches[3] = '{4, 6, 2};

    power_up(10.0, 20.0);
    ready_mode = READY_HIGH;
    fill_mesh_smooth(40);
    program_mesh(3 * mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);

    for (int panel = 0; panel < 3; panel++) begin
      program_settings(panel_rows[panel], row_pitches[panel], (65536 + row_pitches[panel] / 2) / row_pitches[panel],
                       1024, 64, 3);
      for (int row = 0; row < panel_rows[panel]; row++)
        case ((row + panel) % 4)
          0, 2:    send_row(full_row((row * 5 + panel) % 16));
          1:       send_row(random_row(300, 0, 32767));
          default: send_row(random_row(40, 1000, 30000));
        endcase
      start_panel();
      finish_panel(100);
    end

    $display("FIGURE underruns %0d", underruns);
    check_underruns();
    check_irq();
  endtask

  // --------------------------------------------------------------------------
  // Run: throughput
  // --------------------------------------------------------------------------

  task automatic run_throughput();
    localparam int ROWS = 12;
    realtime span;
    longint  span_ps;
    longint  span_cycles;
    int      intervals;
    int      row_cycles;

    power_up(6.0, 20.0);
    ready_mode = READY_HIGH;
    fill_mesh_constant(8);
    program_mesh(mesh_columns);
    program_settings(ROWS, 1, 0, 1024, 64, 1);
    start_panel();
    repeat (ROWS)
      send_row(full_row(0));
    wait_words_done(200);
    finish_panel(20);

    if (row_start_times.size() < 10) begin
      fail($sformatf("only %0d row starts seen", row_start_times.size()));
    end else begin
      // Row starts are seen at pix_clk edges, which adds up to a pix_clk
      // period to a span that is a whole number of core cycles, so the span
      // is rounded to core cycles before the average is rounded up.
      intervals   = row_start_times.size() - 2;
      span        = row_start_times[row_start_times.size() - 1] - row_start_times[1];
      span_ps     = longint'(span * 1000.0 + 0.5);
      span_cycles = (span_ps + core_period_ps / 2) / core_period_ps;
      row_cycles  = int'((span_cycles + intervals - 1) / intervals);
      $display("row period %0.3f core cycles over %0d rows", span / intervals / (core_period_ps / 1000.0),
               intervals);
      $display("FIGURE row_cycles %0d", row_cycles);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: rows
  // --------------------------------------------------------------------------

  task automatic run_rows();
    beats_t beats;
    int     ready_high;
    int     delivered;

    power_up(10.0, 20.0);
    fill_mesh_random(40);
    program_mesh(2 * mesh_columns);
    program_settings(12, 5, 13107, 1000, 66, 2);

    // rows before a panel wait in the queues, the third on tready
    send_row(full_row(3));
    send_row(dense_row(500, 5, 37, 400));
    send_row(full_row(9));
    #7us;
    ready_high = 0;
    repeat (20) begin
      @(posedge core_clk);
      ready_high += s_axis_tready;
    end
    if (words_delivered != 0)
      fail("words delivered before a panel started");
    if ((stream_queue.size() < 500) || (ready_high != 0))
      fail($sformatf("third row not held before the panel: %0d beats left, tready high %0d cycles",
                     stream_queue.size(), ready_high));
    wait_not_busy(1);

    // back to back across every row number
    start_panel();
    send_row(blank_row(0));
    send_row(dense_row(1200, 7, 90, 3000));
    send_row(full_row(0));
    send_row(blank_row(1));
    beats = full_row(5);
    beats.push_back(make_beat(5, 30000, 31000, 32000));
    send_beats(beats, 512);
    send_row(random_row(20, 0, 32767));
    send_row(full_row(11));
    send_row(random_row(150, 0, 32767));
    send_row(full_row(15));
    finish_panel(150);

    // a panel of no rows ends at once, and the next row waits
    program_settings(0, 5, 13107, 1000, 66, 2);
    start_panel();
    finish_panel(5);
    send_row(blank_row(0));
    delivered = words_delivered;
    #3us;
    if (words_delivered != delivered)
      fail("row delivered with no panel open");

    // a blank last row closes its panel
    reg_write(ADDR_PANEL_ROWS, 1);
    start_panel();
    finish_panel(20);
  endtask

  // --------------------------------------------------------------------------
  // Run: warp
  // --------------------------------------------------------------------------

  // Runs at both row ends and beyond pixel 32,767
  function automatic beats_t edge_row();
    int starts[$] = '{0, 10, 40, 200, 32600, 32700, 32745, 32760, 40000, 65000};
    int ends[$]   = '{6, 30, 90, 260, 32650, 32740, 32755, 40000, 50000, 65535};
    return pack_runs(starts, ends);
  endfunction

  task automatic run_warp();
    int total_order_rows;
    int wrap_row;
    int last;

    power_up(10.0, 20.0);
    fill_mesh_random(300);
    for (int r = 0; r < 3; r++) begin
      mesh_target[r * mesh_columns]                        = -900;
      mesh_target[r * mesh_columns + mesh_columns - 1]     = 900;
      mesh_target[r * mesh_columns + mesh_columns / 3]     = 3000;
      mesh_target[r * mesh_columns + mesh_columns / 3 + 1] = -3000;
      mesh_target[r * mesh_columns + 2 * mesh_columns / 3] = 6000;
      mesh_target[r * mesh_columns + 2 * mesh_columns / 3 + 1] = 6000;
    end
    program_mesh(3 * mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    total_order_rows = 0;

    // steep mesh: clamping, reversal, edges past their neighbours
    program_settings(6, 3, 21845, 1024, 64, 3);
    send_row(random_row(300, 0, 32767));
    send_row(dense_row(9000, 200, 3, 3));
    send_row(edge_row());
    send_row(shuffled_row(60));
    send_row(full_row(7));
    send_row(random_row(500, 0, 32767));
    start_panel();
    wait_words_done(200);
    total_order_rows += order_error_rows;
    finish_panel(20);

    // unrounded reciprocals, pitch 0 and one mesh row
    program_settings(4, 0, 1000, 777, 84, 0);
    send_row(random_row(200, 0, 32767));
    send_row(dense_row(100, 300, 1, 2));
    send_row(shuffled_row(100));
    send_row(edge_row());
    start_panel();
    wait_words_done(200);
    total_order_rows += order_error_rows;
    finish_panel(20);

    // widest column pitch, largest column reciprocal, row pitch 33
    program_settings(3, 33, 40000, 2047, 65535, 2);
    send_row(random_row(100, 0, 32767));
    send_row(shuffled_row(30));
    send_row(full_row(2));
    start_panel();
    wait_words_done(200);
    total_order_rows += order_error_rows;
    finish_panel(20);

    // the first mesh row past node 1,023 wraps the node index; rows before
    // it are blank, so only the wrapping nodes need loading
    wrap_row = (NODES - 1) / mesh_columns;
    for (int n = wrap_row * mesh_columns; n < NODES; n++)
      mesh_target[n] = shortint'($urandom_range(1400) - 700);
    for (int word = wrap_row * mesh_columns / 2; word < NODES / 2; word++)
      last = ahb_issue(ADDR_MESH + 12'(4 * word), 1'b1, 3'd2,
                       {mesh_target[2 * word + 1], mesh_target[2 * word]}, EXPECT_OKAY);
    ahb_wait(last);
    program_settings(wrap_row + 2, 1, 0, 0, 7, 63);
    repeat (wrap_row)
      send_row(blank_row(0));
    send_row(random_row(80, 0, 32767));
    send_row(edge_row());
    start_panel();
    wait_words_done(600);
    total_order_rows += order_error_rows;
    finish_panel(20);

    $display("rows with order errors in the model: %0d", total_order_rows);
    check_underruns();
  endtask

  // --------------------------------------------------------------------------
  // Run: fifo
  // --------------------------------------------------------------------------

  task automatic run_fifo();
    int underruns_before;

    power_up(10.0, 20.0);
    fill_mesh_smooth(40);
    program_mesh(3 * mesh_columns);
    program_settings(8, 9, 7282, 1024, 64, 3);

    // FIFO full behind a stopped modulator
    ready_mode         = READY_LOW;
    stream_gap_percent = 30;
    send_row(full_row(1));
    send_row(random_row(5, 0, 32767));
    send_row(full_row(2));
    start_panel();
    #12us;
    if (words_delivered != 0)
      fail("words taken while pix_ready was low");

    // long stretches, then random
    ready_stretch = 150;
    ready_mode    = READY_STRETCH;
    send_row(blank_row(0));
    wait_rows_delivered(1, 60);
    ready_percent = 40;
    ready_mode    = READY_RANDOM;
    #2us;
    send_row(random_row(100, 0, 32767));
    stream_gap_percent = 0;
    send_row(full_row(3));
    wait_rows_delivered(3, 60);

    // one word a cycle with the modulator always ready
    ready_mode = READY_HIGH;
    underruns_before = underruns;
    #3us;
    send_row(random_row(3, 0, 32767));
    send_row(full_row(4));
    finish_panel(100);
    if (underruns != underruns_before)
      fail($sformatf("%0d underruns with pix_ready high and rows waiting", underruns - underruns_before));
    check_underruns();
  endtask

  // --------------------------------------------------------------------------
  // Run: underrun
  // --------------------------------------------------------------------------

  task automatic run_underrun();
    beats_t    beats;
    beats_t    head;
    bit [31:0] status;
    bit [31:0] count;
    int        seen;

    power_up(10.0, 20.0);
    fill_mesh_constant(0);
    program_mesh(mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    program_settings(3, 1, 0, 1024, 64, 1);

    // 2,048 transitions in words 200 to 231, sixteen core cycles a word
    send_row(dense_row(12800, 1024, 1, 1));

    // the stream stops in the middle of a row
    beats = full_row(4);
    for (int i = 0; i < 256; i++)
      head.push_back(beats.pop_front());
    send_beats(head, -1);

    start_panel();
    wait_underruns(20, 30);
    repeat (4) @(posedge hclk);
    if (!irq)
      fail("irq low during an underrun burst with IRQ_ENABLE.UNDERRUN set");

    // a clear during the burst is overtaken by the next count change
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    seen = underruns_counted;
    repeat (6) @(posedge hclk);
    reg_read(ADDR_IRQ_STATUS, status);
    if ((underruns_counted > seen + 8) && !status[IRQ_UNDERRUN])
      fail("IRQ_STATUS.UNDERRUN stays clear while underruns go on");

    #8us;
    send_row(beats);
    send_row(dense_row(0, 1024, 1, 1));
    finish_panel(100);
    $display("underruns %0d, longest burst %0d cycles", underruns_counted, underrun_burst_max);
    check_underruns();

    // the count stays, the flag and irq clear
    clear_irq(3'b010);
    check_irq();
    reg_read(ADDR_UNDERRUN_COUNT, count);
    if (count != underruns_counted)
      fail($sformatf("UNDERRUN_COUNT %0d after clearing the flag, expected %0d", count, underruns_counted));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    check_irq();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------

  task automatic check_status(bit busy_expected, bit core_reset_expected);
    bit busy;
    bit core_reset;
    read_status(busy, core_reset);
    if ((busy != busy_expected) || (core_reset != core_reset_expected))
      fail($sformatf("STATUS BUSY %b CORE_RESET %b, expected %b %b",
                     busy, core_reset, busy_expected, core_reset_expected));
  endtask

  // Rows sent with no panel open must stay in the engine
  task automatic check_rows_held(int rows, int delay_us);
    int delivered;
    delivered = words_delivered;
    for (int i = 0; i < rows; i++)
      send_row(marked_row(row_serial + 100 + i, 30));
    #(delay_us * 1us);
    if (words_delivered != delivered)
      fail("rows delivered although no panel was started");
  endtask

  task automatic run_reset_core();
    int        request;
    int        first;
    bit [31:0] data;

    power_up(10.0, 20.0);
    fill_mesh_smooth(24);
    program_mesh(3 * mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    program_settings(6, 4, 16384, 1024, 64, 3);
    for (int i = 0; i < 6; i++)
      send_row(marked_row(i, 40 + i));
    start_panel();

    // mid-traffic, with accesses while the core is in reset
    wait_rows_delivered(1, 30);
    wait_port_word(200, 10);
    stream_clear_request = 1'b1;
    assert_resets(RESET_CORE);
    check_status(1'b0, 1'b1);
    ahb_wait(ahb_issue(ADDR_MESH + 12'd12, 1'b0, 3'd2, 0, EXPECT_ERROR));
    ahb_wait(ahb_issue(ADDR_MESH + 12'd12, 1'b1, 3'd2, 32'hDEAD_BEEF, EXPECT_ERROR));
    ahb_wait(ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_ERROR));
    reg_check(ADDR_PANEL_ROWS);

    // access in the first cycle after the reset ends
    first = ahb_issue(ADDR_MESH + 12'd12, 1'b0, 3'd2, 0, EXPECT_EITHER);
    release_resets(RESET_CORE);
    ahb_wait(first);
    repeat (4) @(posedge hclk);
    mesh_check(3);
    check_status(1'b0, 1'b0);
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_PANEL_DONE])
      fail("PANEL_DONE not set by a core reset during a panel");
    check_irq();
    clear_irq(3'b111);

    // no phantom start, then exact output again
    check_rows_held(2, 4);
    check_status(1'b0, 1'b0);
    for (int i = 0; i < 2; i++)
      send_row(marked_row(20 + i, 50));
    reg_write(ADDR_PANEL_ROWS, 4);
    start_panel();
    finish_panel(60);

    // during a mesh write and a mesh read
    for (int k = 1; k <= 8; k++) begin
      request = ahb_issue(ADDR_MESH + 12'd28, 1'b1, 3'd2, $urandom, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #3ns;
      pulse_resets(RESET_CORE, RESET_NS);
      ahb_wait(request);
      request = ahb_issue(ADDR_MESH + 12'd28, 1'b0, 3'd2, 0, EXPECT_EITHER);
      ahb_wait(request);
      repeat (3) @(posedge hclk);
      mesh_check(7);
      mesh_check(6);

      request = ahb_issue(ADDR_MESH + 12'd24, 1'b0, 3'd2, 0, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #7ns;
      pulse_resets(RESET_CORE, RESET_NS);
      ahb_wait(request);
      repeat (3) @(posedge hclk);
      mesh_check(6);
    end
    mesh_write(7, {mesh_target[15], mesh_target[14]});

    // during a panel start
    program_settings(2, 4, 16384, 1024, 64, 3);
    for (int k = 1; k <= 4; k++) begin
      wait_not_busy(5);
      capture_panel();
      request = ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #5ns;
      pulse_resets(RESET_CORE, RESET_NS);
      ahb_wait(request);
      repeat (6) @(posedge hclk);
      check_status(1'b0, 1'b0);
      clear_irq(3'b111);
    end
    check_rows_held(1, 3);
    send_row(full_row(6));
    start_panel();
    finish_panel(60);

    // the stream goes on through a reset, so its first beat starts a row
    begin
      int accepted;
      accepted = beats_accepted;
      send_row(full_row(8));
      while (beats_accepted < accepted + 200)
        @(posedge core_clk);
      #2ns;
      pulse_resets(RESET_CORE, RESET_NS);
      send_row(marked_row(60, 40));
      wait_stream_empty(20);
      repeat (8) @(posedge core_clk);
      reg_write(ADDR_PANEL_ROWS, 2);
      start_panel();
      finish_panel(60);
    end

    // BUSY holds through a FIFO stall on the last row, after a core reset
    begin
      bit busy;
      reg_write(ADDR_PANEL_ROWS, 3);
      for (int i = 0; i < 3; i++)
        send_row(marked_row(80 + i, 40));
      start_panel();
      finish_panel(60);
      pulse_resets(RESET_CORE, RESET_NS);
      repeat (6) @(posedge hclk);
      clear_irq(3'b111);
      reg_write(ADDR_PANEL_ROWS, 2);
      send_row(full_row(2));
      send_row(random_row(60, 0, 32767));
      start_panel();
      wait_rows_delivered(rows_delivered + 1, 30);
      wait_port_word(200, 10);
      ready_mode = READY_LOW;
      #4us;
      poll_busy(busy);
      if (!busy)
        fail("STATUS.BUSY low while the last row of the panel waits for FIFO room");
      ready_mode = READY_HIGH;
      finish_panel(60);
    end
    check_underruns();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_pix
  // --------------------------------------------------------------------------

  task automatic run_reset_pix();
    bit [31:0] status;

    power_up(10.0, 20.0);
    fill_mesh_constant(16);
    program_mesh(mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    program_settings(12, 1, 0, 1024, 64, 1);

    // underruns first, so that the reset clears a count that is not zero
    send_row(dense_row(12800, 1024, 1, 1));
    for (int i = 1; i < 12; i++)
      send_row(marked_row(i, 60));
    start_panel();
    wait_rows_delivered(1, 30);
    check_underruns();
    if (underruns_counted == 0)
      fail("bench: no underruns before the pixel reset");
    clear_irq(3'b010);

    // mid-row
    wait_rows_delivered(2, 30);
    wait_port_word(300, 10);
    pulse_resets(RESET_PIX, RESET_NS);
    wait_rows_delivered(rows_delivered + 2, 30);
    check_underruns();
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_UNDERRUN] && (underruns_counted == 0))
      fail("IRQ_STATUS.UNDERRUN set by the reset of the underrun count");

    // late in a row with the FIFO full, so the engine writes the next row
    wait_port_word(420, 10);
    ready_mode = READY_LOW;
    #4us;
    pulse_resets(RESET_PIX, RESET_NS);
    #1us;
    ready_mode = READY_HIGH;
    finish_panel(100);

    // between panels, with the FIFO empty
    pulse_resets(RESET_PIX, RESET_NS);
    program_settings(2, 1, 0, 1024, 64, 1);
    send_row(marked_row(30, 20));
    send_row(full_row(3));
    start_panel();
    finish_panel(30);
    check_underruns();
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_UNDERRUN] && (underruns_counted == 0))
      fail("IRQ_STATUS.UNDERRUN set with no underrun since the pixel reset");
    $display("rows dropped whole by pixel resets: %0d", rows_skipped);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_ahb
  // --------------------------------------------------------------------------

  // hresetn pulse with a transfer waiting for the first cycle after it
  task automatic ahb_reset_with_access();
    int held;
    assert_resets(RESET_AHB);
    #(RESET_NS * 1ns);
    void'(ahb_issue(ADDR_PANEL_ROWS, 1'b1, 3'd2, 32'h0000_1234, EXPECT_OKAY));
    held = ahb_issue(ADDR_PANEL_ROWS, 1'b0, 3'd2, 0, EXPECT_OKAY);
    release_resets(RESET_AHB);
    ahb_wait(held);
  endtask

  task automatic check_no_phantom();
    bit [31:0] status;
    mesh_check(0);
    mesh_check(1);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[2:0] != 0)
      fail($sformatf("IRQ_STATUS %b after hresetn with no event", status[2:0]));
    check_status(1'b0, 1'b0);
    check_irq();
  endtask

  task automatic run_reset_ahb();
    int request;
    bit busy;
    bit core_reset;
    bit seen_valid;

    power_up(10.0, 20.0);
    fill_mesh_random(100);
    mesh_target[0] = 1234;
    mesh_target[1] = -567;
    program_mesh(3 * mesh_columns);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);

    // during a mesh write
    for (int k = 1; k <= 6; k++) begin
      request = ahb_issue(ADDR_MESH + 12'd36, 1'b1, 3'd2, $urandom, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #3ns;
      ahb_reset_with_access();
      if (k == 1)
        check_register_defaults();
      mesh_check(9);
      check_no_phantom();
    end

    // during a mesh read
    for (int k = 1; k <= 6; k++) begin
      request = ahb_issue(ADDR_MESH + 12'd40, 1'b0, 3'd2, 0, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #11ns;
      ahb_reset_with_access();
      mesh_check(10);
      check_no_phantom();
    end

    // during a panel start, which the core may or may not take
    for (int k = 1; k <= 4; k++) begin
      program_settings(1, 4, 16384, 1024, 64, 3);
      ready_mode = READY_LOW;
      send_row(marked_row(k, 30));
      wait_not_busy(5);
      capture_panel();
      request = ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_EITHER);
      repeat (k) @(posedge hclk);
      #3ns;
      ahb_reset_with_access();
      repeat (4) @(posedge hclk);
      read_status(busy, core_reset);
      if (busy) begin
        open_panel();
      end else begin
        seen_valid = 1'b0;
        repeat (300) begin
          @(posedge pix_clk);
          seen_valid |= pix_valid;
        end
        if (seen_valid)
          fail("pix_valid with no panel after hresetn");
        program_settings(1, 4, 16384, 1024, 64, 3);
        start_panel();
      end
      ready_mode = READY_HIGH;
      finish_panel(30);
    end

    // a running panel goes on through hresetn
    program_settings(3, 4, 16384, 1024, 64, 3);
    for (int i = 0; i < 3; i++)
      send_row(marked_row(10 + i, 60));
    start_panel();
    wait_rows_delivered(rows_delivered + 1, 30);
    wait_port_word(100, 10);
    ahb_reset_with_access();
    check_status(1'b1, 1'b0);
    finish_panel(40);
    mesh_check(0);
    check_underruns();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_all
  // --------------------------------------------------------------------------

  task automatic restore_registers(int panel_rows);
    program_settings(panel_rows, 4, 16384, 1024, 64, 3);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  task automatic run_reset_all();
    int which;
    int request;
    int sweep_resets[3];

    // random start state: no reset yet, every input random
    set_clocks(10.0, 20.0);
    core_rst_n    = 1'b1;
    pix_rst_n     = 1'b1;
    hresetn       = 1'b1;
    random_inputs = 1'b1;
    #(1000ns + $urandom_range(40) * 1ns);
    random_inputs        = 1'b0;
    stream_clear_request = 1'b1;
    assert_resets(RESET_ALL);
    #(RESET_NS * 1ns);
    release_resets(RESET_ALL);
    repeat (4) @(posedge hclk);

    read_id();
    check_register_defaults();
    check_status(1'b0, 1'b0);
    check_no_phantom_counts();

    fill_mesh_smooth(32);
    mesh_target[24] = 77;
    program_mesh(3 * mesh_columns);
    restore_registers(2);
    send_row(full_row(2));
    send_row(marked_row(1, 40));
    start_panel();
    finish_panel(30);

    // a reset in each cycle of a mesh access
    sweep_resets = '{RESET_ALL, RESET_CORE, RESET_AHB};
    for (int k = 0; k < 9; k++) begin
      which   = sweep_resets[k % 3];
      request = ahb_issue(ADDR_MESH + 12'd48, 1'b1, 3'd2, $urandom, EXPECT_EITHER);
      repeat (k / 3 * 2 + k % 3) @(posedge hclk);
      #($urandom_range(19) * 1ns);
      pulse_resets(which, RESET_NS);
      ahb_wait(request);
      repeat (4) @(posedge hclk);
      mesh_check(12);
      mesh_check(0);
      if (which & RESET_AHB)
        reg_check(ADDR_PANEL_ROWS);
    end
    mesh_write(12, {mesh_target[25], mesh_target[24]});

    // a reset in each cycle of FIFO words crossing to the pixel side
    sweep_resets = '{RESET_ALL, RESET_CORE, RESET_PIX};
    for (int k = 0; k < 6; k++) begin
      which = sweep_resets[k % 3];
      restore_registers(2);
      send_row(marked_row(40 + k, 30));
      send_row(marked_row(50 + k, 30));
      ready_mode = READY_LOW;
      start_panel();
      #3us;
      @(posedge pix_clk);
      ready_mode = READY_HIGH;
      repeat (k) @(posedge pix_clk);
      #($urandom_range(9) * 1ns);
      pulse_resets(which, RESET_NS);
      repeat (4) @(posedge hclk);
      if (which & RESET_CORE) begin
        if (which & RESET_AHB)
          restore_registers(1);
        else
          reg_write(ADDR_PANEL_ROWS, 1);
        send_row(full_row(k));
        start_panel();
      end
      finish_panel(40);
    end
    check_underruns();

    // test mode: the reset ports act without their synchronizers, so the
    // ports are ready one edge after the release
    test_mode = 1'b1;
    assert_resets(RESET_ALL);
    #(RESET_NS * 1ns);
    @(negedge hclk);
    release_resets(RESET_ALL);
    fork
      begin
        repeat (2) @(posedge hclk);
        if (!hreadyout)
          fail("test mode: hreadyout low two hclk edges after hresetn rises");
      end
      begin
        repeat (2) @(posedge core_clk);
        if (!s_axis_tready)
          fail("test mode: s_axis_tready low two core_clk edges after core_rst_n rises");
      end
    join
    repeat (4) @(posedge hclk);
    check_register_defaults();
    restore_registers(1);
    send_row(marked_row(70, 50));
    start_panel();
    finish_panel(30);
    test_mode = 1'b0;
    pulse_resets(RESET_ALL, RESET_NS);
    repeat (4) @(posedge hclk);
    check_status(1'b0, 1'b0);
    check_no_phantom_counts();
  endtask

  task automatic check_no_phantom_counts();
    bit [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2:0] != 0)
      fail($sformatf("IRQ_STATUS %b after reset", data[2:0]));
    reg_read(ADDR_UNDERRUN_COUNT, data);
    if (data != 0)
      fail($sformatf("UNDERRUN_COUNT %0d after reset", data));
    check_irq();
  endtask

  // --------------------------------------------------------------------------
  // Run: ahb
  // --------------------------------------------------------------------------

  task automatic run_ahb();
    bit [11:0] rw_registers[7] = '{ADDR_IRQ_ENABLE, ADDR_PANEL_ROWS, ADDR_ROW_PITCH, ADDR_ROW_RECIP,
                                   ADDR_COL_PITCH, ADDR_COL_RECIP, ADDR_MESH_ROWS};
    bit [11:0] unmapped[6]     = '{12'h018, 12'h01C, 12'h038, 12'h040, 12'h400, 12'h7FC};
    bit [31:0] data;
    int        last;
    int        start;

    power_up(10.0, 20.0);
    check_register_defaults();
    check_status(1'b0, 1'b0);
    check_no_phantom_counts();

    // IDLE, BUSY and transfers to other slaves between register accesses
    ahb_idle_random = 1'b1;
    void'(ahb_issue_idle(1'b1, 2'b00, ADDR_CONTROL, 1'b1));
    void'(ahb_issue(ADDR_PANEL_ROWS, 1'b1, 3'd2, 32'h0000_0003, EXPECT_OKAY));
    void'(ahb_issue_idle(1'b1, 2'b01, ADDR_CONTROL, 1'b1));
    void'(ahb_issue_idle(1'b0, 2'b10, ADDR_CONTROL, 1'b1));
    void'(ahb_issue(ADDR_PANEL_ROWS, 1'b0, 3'd2, 0, EXPECT_OKAY));
    void'(ahb_issue_idle(1'b0, 2'b11, ADDR_MESH, 1'b1));
    last = ahb_issue_idle(1'b1, 2'b00, ADDR_PANEL_ROWS, 1'b0);
    ahb_wait(last);
    #1us;
    check_status(1'b0, 1'b0);
    check_no_phantom_counts();

    // write then read back to back on every register
    for (int i = 0; i < 7; i++) begin
      void'(ahb_issue(rw_registers[i], 1'b1, 3'd2, $urandom, EXPECT_OKAY));
      void'(ahb_issue(rw_registers[i], 1'b0, 3'd2, 0, EXPECT_OKAY));
    end
    for (int i = 0; i < 7; i++)
      void'(ahb_issue(rw_registers[i], 1'b1, 3'(i % 3), 32'hFFFF_FFFF, EXPECT_OKAY));
    for (int i = 0; i < 7; i++)
      last = ahb_issue(rw_registers[i], 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(last);
    void'(ahb_issue(ADDR_ROW_RECIP, 1'b1, 3'd0, 32'h0001_2345, EXPECT_OKAY));
    void'(ahb_issue(ADDR_ROW_RECIP, 1'b0, 3'd0, 0, EXPECT_OKAY));
    void'(ahb_issue(ADDR_COL_PITCH, 1'b1, 3'd1, 32'h0000_0000, EXPECT_OKAY));
    last = ahb_issue(ADDR_COL_PITCH, 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(last);

    // unmapped offsets, ID and the write-only CONTROL
    for (int i = 0; i < 6; i++) begin
      void'(ahb_issue(unmapped[i], 1'b1, 3'd2, $urandom, EXPECT_OKAY));
      last = ahb_issue(unmapped[i], 1'b0, 3'd2, 0, EXPECT_OKAY);
    end
    ahb_wait(last);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_ID);
    ahb_idle_random = 1'b0;

    // interrupt enable, status and clear
    program_settings(0, 1, 0, 1024, 64, 1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    start_panel();
    wait_not_busy(2);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2:0] != 3'b001)
      fail($sformatf("IRQ_STATUS %b after an empty panel", data[2:0]));
    check_irq();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq();
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFF8);
    check_irq();
    if (!irq)
      fail("irq low with PANEL_DONE set and enabled");
    clear_irq(3'b001);
    check_irq();

    // START followed at once by register writes: the old settings hold
    fill_mesh_random(200);
    program_mesh(3 * mesh_columns);
    program_settings(3, 2, 32768, 1024, 64, 3);
    send_row(random_row(100, 0, 32767));
    send_row(full_row(5));
    send_row(random_row(30, 0, 32767));
    wait_not_busy(2);
    capture_panel();
    open_panel();
    start = ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_OKAY);
    void'(ahb_issue(ADDR_PANEL_ROWS, 1'b1, 3'd2, 5, EXPECT_OKAY));
    void'(ahb_issue(ADDR_ROW_PITCH, 1'b1, 3'd2, 1, EXPECT_OKAY));
    void'(ahb_issue(ADDR_ROW_RECIP, 1'b1, 3'd2, 1234, EXPECT_OKAY));
    void'(ahb_issue(ADDR_COL_PITCH, 1'b1, 3'd2, 900, EXPECT_OKAY));
    void'(ahb_issue(ADDR_COL_RECIP, 1'b1, 3'd2, 73, EXPECT_OKAY));
    void'(ahb_issue(ADDR_MESH_ROWS, 1'b1, 3'd2, 2, EXPECT_OKAY));
    last = ahb_issue(ADDR_PANEL_ROWS, 1'b0, 3'd2, 0, EXPECT_OKAY);
    ahb_wait(start);
    ahb_wait(last);
    for (int i = 0; i < 3; i++)
      send_row(marked_row(i, 80));
    finish_panel(40);
    check_rows_held(0, 3);

    // START while BUSY is acknowledged and ignored
    start_panel();
    check_status(1'b1, 1'b0);
    ahb_wait(ahb_issue(ADDR_CONTROL, 1'b1, 3'd2, 1, EXPECT_OKAY));

    // mesh accesses during a panel, same values
    for (int word = 0; word < (3 * mesh_columns + 1) / 2; word += 3) begin
      void'(ahb_issue(ADDR_MESH + 12'(4 * word), 1'b1, 3'd2, mesh_words[word], EXPECT_OKAY));
      last = ahb_issue(ADDR_MESH + 12'(4 * word), 1'b0, 3'd2, 0, EXPECT_OKAY);
    end
    ahb_wait(last);
    send_row(full_row(1));
    send_row(blank_row(0));
    finish_panel(40);

    // settings written in the middle of a panel wait for the next start
    program_settings(6, 2, 32768, 1024, 64, 3);
    for (int i = 0; i < 6; i++)
      send_row((i % 2 == 0) ? full_row(3 + i) : random_row(200, 0, 32767));
    ready_mode = READY_LOW;
    start_panel();
    #4us;
    program_settings(3, 5, 13107, 900, 73, 2);
    check_status(1'b1, 1'b0);
    for (int i = 1; i < 7; i++)
      reg_check(rw_registers[i]);
    ready_mode = READY_HIGH;
    finish_panel(60);
    for (int i = 0; i < 3; i++)
      send_row((i == 1) ? random_row(150, 0, 32767) : full_row(6 + i));
    start_panel();
    finish_panel(40);

    // halfword and byte writes change their own node only
    mesh_write(100, 32'h1111_2222);
    ahb_wait(ahb_issue(ADDR_MESH + 12'h192, 1'b1, 3'd1, 32'hABCD_0000, EXPECT_OKAY));
    mesh_check(100);
    ahb_wait(ahb_issue(ADDR_MESH + 12'h190, 1'b1, 3'd1, 32'h5555_7777, EXPECT_OKAY));
    mesh_check(100);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_wait(ahb_issue(ADDR_MESH + 12'h190 + 12'(lane), 1'b1, 3'd0, 32'h3C3C_3C3C ^ (lane << 8 * lane),
                         EXPECT_OKAY));
      mesh_check(100);
    end
    ahb_wait(ahb_issue(ADDR_MESH + 12'h192, 1'b0, 3'd1, 0, EXPECT_OKAY));
    ahb_wait(ahb_issue(ADDR_MESH + 12'h193, 1'b0, 3'd0, 0, EXPECT_OKAY));
    ahb_wait(ahb_issue(ADDR_MESH + 12'h190, 1'b1, 3'd3, 32'h0F0F_F0F0, EXPECT_OKAY));
    mesh_check(100);
    mesh_write(511, 32'h8000_7FFF);
    mesh_write(101, 32'h0123_4567);
    mesh_check(511);
    mesh_check(100);
    mesh_check(101);
    check_underruns();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  int watchdog_us = 0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    foreach (mesh_words[w]) begin
      mesh_words[w]     = '0;
      mesh_other[w]     = '0;
      mesh_uncertain[w] = 1'b0;
    end
    foreach (mesh_target[n])
      mesh_target[n] = 0;
    reset_shadow();
    order_error_known = 1'b1;
    ready_mode        = READY_HIGH;
    ready_percent     = 50;
    ready_stretch     = 100;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("run %s, core_clk period %0.3f ns", test_name, period_ns);

    watchdog_us = 1500;
    case (test_name)
      "workload":   run_workload();
      "throughput": run_throughput();
      "rows":       run_rows();
      "warp":       run_warp();
      "fifo":       run_fifo();
      "reset_core": run_reset_core();
      "reset_pix":  run_reset_pix();
      "reset_ahb":  run_reset_ahb();
      "reset_all":  run_reset_all();
      "ahb":        run_ahb();
      "underrun":   run_underrun();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  initial begin
    wait (watchdog_us > 0);
    #(watchdog_us * 1us);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
