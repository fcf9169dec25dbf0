// Latency monitor in every copy of the partition
bind dwc_part dwc_latency_monitor u_latency_monitor (
  .clk_core       (clk_core),
  .rst_n          (rst_n),
  .capture_valid  (capture_valid),
  .capture_parity (capture_parity),
  .newest_parity  (newest_parity),
  .issue_first    (issue_first),
  .window_mask    (window_mask),
  .result_valid   (result_valid)
);
