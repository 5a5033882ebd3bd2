bind ICGx1_ASAP7_75t_R lap_gate_monitor gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE));
