// ==============================================================================
// xprop_sram.v : SRAM stand-in for the four-state check only
// ==============================================================================

// Icarus rejects the kit's model, which uses its memory before declaring it.
// This stand-in keeps that model's ports and four-state behaviour: inputs
// registered on the rising edge, outputs unknown from 1 ns after it, and a
// read or write on the falling edge with data out 3 ns later. Unwritten
// words read as unknown. Nothing but check_xprop.py uses it.

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  localparam DELAY  = 3;
  localparam T_HOLD = 1;

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // Port 0
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   = din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  = din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] = din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // Port 1
  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
