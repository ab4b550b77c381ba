// Delay model as the outputs show it

// Measure how long outputs take after their clock edge
// A change of tdo after the falling edge of tck, or of a result or scan
// output after an edge of clk, shows the delay model that the simulator
// applied. The scan outputs change on both edges, through the lockup latches,
// and with scan_en, which the bench drives away from the edges.
realtime tck_fall = 0;
realtime clk_edge = 0;
realtime enable_change = -1;
realtime longest_delay = 0;
int      delay_samples = 0;

always @(negedge tck) tck_fall = $realtime;
always @(clk) clk_edge = $realtime;
always @(scan_en) enable_change = $realtime;

always @(tdo) begin
  delay_samples++;
  if ($realtime - tck_fall > longest_delay)
    longest_delay = $realtime - tck_fall;
end

always @(res_valid or scan_out) begin
  if ($realtime != enable_change) begin
    delay_samples++;
    if ($realtime - clk_edge > longest_delay)
      longest_delay = $realtime - clk_edge;
  end
end

task automatic report_delay_model();
  if (delay_samples == 0)
    miss("no output changed, so the delay model is unknown");
  else if (longest_delay == 0)
    $display("delay model: zero delay, %0d output changes all at their clock edge", delay_samples);
  else
    $display("delay model: timed, outputs up to %0.3f ns after their clock edge in %0d changes", longest_delay, delay_samples);
endtask
