module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg enable_latch;

   // transparent while the clock is low, so the enable is held through the high phase
   always @(*)
      if (!CLK)
         enable_latch = ENA | SE;

   assign GCLK = CLK & enable_latch;

endmodule
