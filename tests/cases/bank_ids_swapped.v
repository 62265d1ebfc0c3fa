module lsq_top (core_clk);
  input core_clk;

  wire bank0_id2;
  wire bank0_id1;
  wire bank0_id0;
  wire bank1_id2;
  wire bank1_id1;
  wire bank1_id0;
  wire bank2_id2;
  wire bank2_id1;
  wire bank2_id0;
  wire bank3_id2;
  wire bank3_id1;
  wire bank3_id1_tie;
  wire bank3_id0;
  wire bank4_id2;
  wire bank4_id1;
  wire bank4_id0;
  wire bank5_id2;
  wire bank5_id1;
  wire bank5_id0;
  wire bank6_id2;
  wire bank6_id1;
  wire bank6_id0;
  wire bank7_id2;
  wire bank7_id1;
  wire bank7_id0;

  TIELOx1_ASAP7_75t_R u_bank0_tie2 (.L(bank0_id2));
  TIELOx1_ASAP7_75t_R u_bank0_tie1 (.L(bank0_id1));
  TIELOx1_ASAP7_75t_R u_bank0_tie0 (.L(bank0_id0));
  lsq_bank u_bank0 (.bank_id({bank0_id2, bank0_id1, bank0_id0}), .clk(core_clk));

  TIELOx1_ASAP7_75t_R u_bank1_tie2 (.L(bank1_id2));
  TIELOx1_ASAP7_75t_R u_bank1_tie1 (.L(bank1_id1));
  TIEHIx1_ASAP7_75t_R u_bank1_tie0 (.H(bank1_id0));
  lsq_bank u_bank1 (.bank_id({bank1_id2, bank1_id1, bank1_id0}), .clk(core_clk));

  TIELOx1_ASAP7_75t_R u_bank2_tie2 (.L(bank2_id2));
  TIEHIx1_ASAP7_75t_R u_bank2_tie1 (.H(bank2_id1));
  TIELOx1_ASAP7_75t_R u_bank2_tie0 (.L(bank2_id0));
  lsq_bank u_bank2 (.bank_id({bank2_id2, bank2_id1, bank2_id0}), .clk(core_clk));

  TIELOx1_ASAP7_75t_R u_bank3_tie2 (.L(bank3_id2));
  TIEHIx1_ASAP7_75t_R u_bank3_tie1 (.H(bank3_id1_tie));
  BUFx2_ASAP7_75t_R u_bank3_buffer1 (.A(bank3_id1_tie), .Y(bank3_id1));
  TIEHIx1_ASAP7_75t_R u_bank3_tie0 (.H(bank3_id0));
  lsq_bank u_bank3 (.bank_id({bank3_id2, bank3_id1, bank3_id0}), .clk(core_clk));

  TIEHIx1_ASAP7_75t_R u_bank4_tie2 (.H(bank4_id2));
  TIELOx1_ASAP7_75t_R u_bank4_tie1 (.L(bank4_id1));
  TIELOx1_ASAP7_75t_R u_bank4_tie0 (.L(bank4_id0));
  lsq_bank u_bank4 (.bank_id({bank4_id2, bank4_id1, bank4_id0}), .clk(core_clk));

  TIEHIx1_ASAP7_75t_R u_bank5_tie2 (.H(bank5_id2));
  TIELOx1_ASAP7_75t_R u_bank5_tie1 (.L(bank5_id1));
  TIEHIx1_ASAP7_75t_R u_bank5_tie0 (.H(bank5_id0));
  lsq_bank u_bank5 (.bank_id({bank5_id2, bank5_id1, bank5_id0}), .clk(core_clk));

  TIEHIx1_ASAP7_75t_R u_bank6_tie2 (.H(bank6_id2));
  TIEHIx1_ASAP7_75t_R u_bank6_tie1 (.H(bank6_id1));
  TIEHIx1_ASAP7_75t_R u_bank6_tie0 (.H(bank6_id0));
  lsq_bank u_bank6 (.bank_id({bank6_id2, bank6_id1, bank6_id0}), .clk(core_clk));

  TIEHIx1_ASAP7_75t_R u_bank7_tie2 (.H(bank7_id2));
  TIEHIx1_ASAP7_75t_R u_bank7_tie1 (.H(bank7_id1));
  TIEHIx1_ASAP7_75t_R u_bank7_tie0 (.H(bank7_id0));
  lsq_bank u_bank7 (.bank_id({bank7_id2, bank7_id1, bank7_id0}), .clk(core_clk));
endmodule
