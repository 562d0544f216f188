// ============================================================================
// rlw_stream_in.sv : stream skid buffer and row writer
// ============================================================================

module rlw_stream_in
  import rlw_pkg::*;
(
  input  logic            core_clk,
  input  logic            queue_clk,
  input  logic            rst_n,

  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,

  input  logic [1:0]      queue_drained,
  output logic [1:0]      queue_filled,
  output logic [1:0][8:0] queue_last_address,
  output logic [1:0]      write_enable,
  output logic [1:0][8:0] write_address,
  output logic [63:0]     write_data,

  input  logic            queue_clock_on,
  output logic            stream_wake
);

  // ---------------------------------------------------------------- skid buffer
  // Ungated. An entry holds {tlast, tdata}, and the fill and drain counts
  // run modulo four over the two entries.
  logic [1:0][64:0] skid_entry;
  logic [1:0]       skid_fill;
  logic [1:0]       skid_drain;
  logic             skid_ready;
  logic             skid_wake;

  logic [1:0]       skid_used;
  logic [1:0]       skid_used_next;
  logic             accept;
  logic             take;
  logic [64:0]      beat;

  logic             writer_queue;
  logic [8:0]       write_pointer;
  logic             discard;
  logic             writer_ready;
  logic             row_end;

  assign skid_used = skid_fill - skid_drain;
  assign accept    = s_axis_tvalid & skid_ready;
  assign beat      = skid_entry[skid_drain[0]];

  // The writer takes a beat only at an edge that the queue clock delivers,
  // so the ungated drain count moves exactly with the gated writer.
  assign take = (skid_used != 2'd0) & writer_ready & queue_clock_on;

  assign skid_used_next = skid_used + 2'(accept) - 2'(take);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry <= '0;
      skid_fill  <= '0;
      skid_drain <= '0;
      skid_ready <= 1'b0;
      skid_wake  <= 1'b0;
    end else begin
      if (accept) begin
        skid_entry[skid_fill[0]] <= {s_axis_tlast, s_axis_tdata};
        skid_fill                <= skid_fill + 2'd1;
      end
      if (take) begin
        skid_drain <= skid_drain + 2'd1;
      end
      skid_ready <= skid_used_next != 2'd2;
      skid_wake  <= (skid_used_next != 2'd0) & writer_ready;
    end
  end

  assign s_axis_tready = skid_ready;

  // ---------------------------------------------------------------- row writer
  // Beat 512 ends a row even without tlast. The beats after it are dropped
  // up to and including the next tlast.
  assign writer_ready = discard | (queue_filled[writer_queue] == queue_drained[writer_queue]);
  assign row_end      = beat[64] | (write_pointer == 9'd511);

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_queue       <= 1'b0;
      write_pointer      <= '0;
      discard            <= 1'b0;
      queue_filled       <= '0;
      queue_last_address <= '0;
      write_enable       <= '0;
      write_address      <= '0;
      write_data         <= '0;
    end else begin
      write_data   <= beat[63:0];
      write_enable <= '0;

      if (take & discard) begin
        discard <= ~beat[64];
      end

      // Each queue keeps its own address register in its channel, loaded
      // only for its own writes.
      if (take & ~discard) begin
        write_enable[writer_queue]  <= 1'b1;
        write_address[writer_queue] <= write_pointer;
        if (row_end) begin
          queue_filled[writer_queue]       <= ~queue_filled[writer_queue];
          queue_last_address[writer_queue] <= write_pointer;
          writer_queue                     <= ~writer_queue;
          write_pointer                    <= '0;
          discard                          <= ~beat[64];
        end else begin
          write_pointer <= write_pointer + 9'd1;
        end
      end
    end
  end

  assign stream_wake = skid_wake | (|write_enable);

  // ---------------------------------------------------------------- checks
  assert property (@(posedge core_clk) disable iff (!rst_n) skid_used != 2'd3)
    else $error("stream skid buffer holds more than two beats");

  assert property (@(posedge core_clk) disable iff (!rst_n) write_enable != 2'b11)
    else $error("row writer writes both queues at once");

endmodule
