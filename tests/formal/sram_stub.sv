// ============================================================================
// sram_stub.sv : free-output SRAM wrappers for the mutant proofs
// ============================================================================

// Each wrapper keeps the pins of the RTL wrapper and drives its read data
// from a free value at every step, so the macro can be any memory at all.
// A miter with two copies assumes equal read data and checks equal pins.

module rlw_sram_1p512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  logic [31:0] free_data;

  assign read_data = free_data;

endmodule

module rlw_sram_2p512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] free_data;

  assign read_data = free_data;

endmodule

module rlw_sram_2p256x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] free_data;

  assign read_data = free_data;

endmodule
