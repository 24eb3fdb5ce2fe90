// Generic cells with delays

`timescale 1ns/1ps

// Gates
// Each gate has an inertial delay, so a pulse shorter than it is lost.
module gate_buffer #(parameter realtime DELAY = 0.05) (input logic A, output wire Y);
  assign #(DELAY) Y = A;
endmodule

module gate_inverter #(parameter realtime DELAY = 0.05) (input logic A, output wire Y);
  assign #(DELAY) Y = ~A;
endmodule

module gate_and #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = A & B;
endmodule

module gate_nand #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = ~(A & B);
endmodule

module gate_or #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = A | B;
endmodule

module gate_nor #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = ~(A | B);
endmodule

module gate_xor #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = A ^ B;
endmodule

module gate_xnor #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = ~(A ^ B);
endmodule

module gate_and_not #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = A & ~B;
endmodule

module gate_or_not #(parameter realtime DELAY = 0.05) (input logic A, B, output wire Y);
  assign #(DELAY) Y = A | ~B;
endmodule

module gate_mux #(parameter realtime DELAY = 0.05) (input logic A, B, S, output wire Y);
  assign #(DELAY) Y = S ? B : A;
endmodule

// Flip-flops
// Every data, enable and reset pin has a wire of its own, with a transport
// delay so that a glitch on the net still reaches the pin. Each wire copies
// its net once at the start, since a constant net has no event to follow.
// The clock pins have no wire. An unknown enable or reset gives an unknown Q
// unless Q would keep its value anyway.
module flop #(
  parameter realtime CLOCK_TO_Q = 0.1,
  parameter realtime D_WIRE = 0.0
) (input logic C, D, output logic Q);
  logic d_pin;

  always begin
    d_pin <= #(D_WIRE) D;
    @(D);
  end

  always @(posedge C) Q <= #(CLOCK_TO_Q) d_pin;
endmodule

module flop_enable #(
  parameter realtime CLOCK_TO_Q = 0.1,
  parameter realtime D_WIRE = 0.0,
  parameter realtime E_WIRE = 0.0
) (input logic C, D, E, output logic Q);
  logic d_pin;
  logic e_pin;

  always begin
    d_pin <= #(D_WIRE) D;
    @(D);
  end
  always begin
    e_pin <= #(E_WIRE) E;
    @(E);
  end

  always @(posedge C) begin
    if (e_pin === 1'b1) Q <= #(CLOCK_TO_Q) d_pin;
    else if (e_pin !== 1'b0 && d_pin !== Q) Q <= #(CLOCK_TO_Q) 1'bx;
  end
endmodule

module flop_reset #(
  parameter realtime CLOCK_TO_Q = 0.1,
  parameter realtime D_WIRE = 0.0,
  parameter realtime R_WIRE = 0.0,
  parameter logic VALUE = 1'b0
) (input logic C, D, R, output logic Q);
  logic d_pin;
  logic r_pin;

  always begin
    d_pin <= #(D_WIRE) D;
    @(D);
  end
  always begin
    r_pin <= #(R_WIRE) R;
    @(R);
  end

  always @(posedge C or negedge r_pin) begin
    if (r_pin === 1'b0) Q <= #(CLOCK_TO_Q) VALUE;
    else if (r_pin === 1'b1) Q <= #(CLOCK_TO_Q) d_pin;
    else if (Q !== VALUE) Q <= #(CLOCK_TO_Q) 1'bx;
  end
endmodule

module flop_enable_reset #(
  parameter realtime CLOCK_TO_Q = 0.1,
  parameter realtime D_WIRE = 0.0,
  parameter realtime E_WIRE = 0.0,
  parameter realtime R_WIRE = 0.0,
  parameter logic VALUE = 1'b0
) (input logic C, D, E, R, output logic Q);
  logic d_pin;
  logic e_pin;
  logic r_pin;

  always begin
    d_pin <= #(D_WIRE) D;
    @(D);
  end
  always begin
    e_pin <= #(E_WIRE) E;
    @(E);
  end
  always begin
    r_pin <= #(R_WIRE) R;
    @(R);
  end

  always @(posedge C or negedge r_pin) begin
    if (r_pin === 1'b0) Q <= #(CLOCK_TO_Q) VALUE;
    else if (r_pin !== 1'b1) begin
      if (Q !== VALUE) Q <= #(CLOCK_TO_Q) 1'bx;
    end else if (e_pin === 1'b1) Q <= #(CLOCK_TO_Q) d_pin;
    else if (e_pin !== 1'b0 && d_pin !== Q) Q <= #(CLOCK_TO_Q) 1'bx;
  end
endmodule
