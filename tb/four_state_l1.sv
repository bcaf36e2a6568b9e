// Four-state reset bench on derivative L1: the same bench with its dut bound to the L1 top
config four_state_l1;
  design four_state_tb;
  instance four_state_tb.dut use wildebeest_meas_l1;
endconfig
