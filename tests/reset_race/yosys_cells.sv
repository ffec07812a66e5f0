// Yosys internal cells with a delay per instance and no pulse filtering
`timescale 1ps/1ps

module \$_BUF_ (input logic A, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A;
      @(A);
    end
  end

endmodule

module \$_NOT_ (input logic A, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) ~A;
      @(A);
    end
  end

endmodule

module \$_AND_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A & B;
      @(A, B);
    end
  end

endmodule

module \$_NAND_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) ~(A & B);
      @(A, B);
    end
  end

endmodule

module \$_OR_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A | B;
      @(A, B);
    end
  end

endmodule

module \$_NOR_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) ~(A | B);
      @(A, B);
    end
  end

endmodule

module \$_XOR_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A ^ B;
      @(A, B);
    end
  end

endmodule

module \$_XNOR_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) ~(A ^ B);
      @(A, B);
    end
  end

endmodule

module \$_ANDNOT_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A & ~B;
      @(A, B);
    end
  end

endmodule

module \$_ORNOT_ (input logic A, input logic B, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) A | ~B;
      @(A, B);
    end
  end

endmodule

module \$_MUX_ (input logic A, input logic B, input logic S, output logic Y);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = gate_delay($sformatf("%m"));
    forever begin
      Y <= #(delay) S ? B : A;
      @(A, B, S);
    end
  end

endmodule

module \$_DFF_P_ (input logic C, input logic D, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(posedge C) begin
    Q <= #(delay) D;
  end

endmodule

module \$_DFF_N_ (input logic C, input logic D, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(negedge C) begin
    Q <= #(delay) D;
  end

endmodule

module \$_DFF_PN0_ (input logic C, input logic D, input logic R, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= #(delay) 1'b0;
    end else begin
      Q <= #(delay) D;
    end
  end

endmodule

module \$_DFF_PN1_ (input logic C, input logic D, input logic R, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= #(delay) 1'b1;
    end else begin
      Q <= #(delay) D;
    end
  end

endmodule

module \$_DFF_PP0_ (input logic C, input logic D, input logic R, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(posedge C or posedge R) begin
    if (R) begin
      Q <= #(delay) 1'b0;
    end else begin
      Q <= #(delay) D;
    end
  end

endmodule

module \$_DFF_PP1_ (input logic C, input logic D, input logic R, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
  end

  always @(posedge C or posedge R) begin
    if (R) begin
      Q <= #(delay) 1'b1;
    end else begin
      Q <= #(delay) D;
    end
  end

endmodule

module \$_DLATCH_N_ (input logic E, input logic D, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
    forever begin
      if (E === 1'b0) begin
        Q <= #(delay) D;
      end
      @(E, D);
    end
  end

endmodule

module \$_DLATCH_P_ (input logic E, input logic D, output logic Q);
  import reset_race_delays::*;

  int delay;

  initial begin
    delay = flop_delay($sformatf("%m"));
    forever begin
      if (E === 1'b1) begin
        Q <= #(delay) D;
      end
      @(E, D);
    end
  end

endmodule
