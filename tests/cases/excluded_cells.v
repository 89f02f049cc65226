// ==============================================================================
// excluded_cells.v : netlist with excluded cells for check_cells
// ==============================================================================

// Deliberately bad input. It holds one cell of each excluded kind (series
// stack, delay, latch, multi-level drive-1 AOI and low-power-flow), so
// check_cells.py must exit non-zero on it.

module excluded_cells (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  input  wire clk,
  output wire y
);

  wire stack;
  wire delayed;
  wire latched;
  wire complex;

  sky130_fd_sc_hd__nand4_1 u_stack (.A(a), .B(b), .C(c), .D(d), .Y(stack));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(stack), .X(delayed));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(delayed), .GATE(clk), .Q(latched));
  sky130_fd_sc_hd__a211oi_1 u_complex (.A1(latched), .A2(a), .B1(b), .C1(c), .Y(complex));
  sky130_fd_sc_hd__lpflow_isobufsrc_1 u_isolate (.A(complex), .SLEEP(d), .X(y));
  sky130_fd_sc_hd__nand2_1 u_kept (.A(a), .B(b), .Y());

endmodule
