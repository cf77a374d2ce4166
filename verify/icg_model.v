// the kit's clock gates, which models read from Liberty leave out: enable latched while CLK is low
module icg_model (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  icg_model u_gate (GCLK, ENA, SE, CLK);
endmodule
