module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
