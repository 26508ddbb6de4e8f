// Outputs are sampled on every falling edge of core_clk from the release of reset on. The run
// script writes probes.svh, which names each output and says whether it is judged.
localparam int MAX_PROBES = 1024;

string    probe_name [MAX_PROBES];
bit       probe_judged [MAX_PROBES];
int       probe_unknown [MAX_PROBES];
realtime  probe_first [MAX_PROBES];
string    probe_value [MAX_PROBES];
int       probes = 0;
int       samples = 0;

task automatic unknown(input int index, input string value);
  if (probe_unknown[index] == 0) begin
    probe_first[index] = $realtime;
    probe_value[index] = value;
  end
  probe_unknown[index]++;
endtask

`include "probes.svh"

initial begin
  int failures;
  int judged;
  string verdict;
  wait (finished);
  failures = 0;
  judged = 0;
  for (int index = 0; index < probes; index++) begin
    if (probe_judged[index]) begin
      judged++;
    end
    if (probe_unknown[index] > 0) begin
      verdict = " (data, not judged)";
      if (probe_judged[index]) begin
        verdict = ": FAIL";
        failures++;
      end
      $display("%s: unknown in %0d of %0d samples, first at %0.3f ns as %s%s",
               probe_name[index], probe_unknown[index], samples, probe_first[index], probe_value[index], verdict);
    end
  end
  $display("%0d outputs judged and %0d data outputs noted over %0d core cycles after reset",
           judged, probes - judged, samples);
  if (judged == 0 || samples == 0) begin
    $display("nothing was judged");
    failures++;
  end
  if (failures == 0) begin
    $display("FOUR STATE PASS");
  end else begin
    $display("FOUR STATE FAIL");
  end
  $finish;
end
