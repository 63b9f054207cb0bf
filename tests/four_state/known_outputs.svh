// SAMPLE RECORD
// Included into each level's reset testbench. Control outputs must be known
// at every sample, and data outputs are counted for information only.
int  control_unknown [string];
time control_first [string];
int  data_unknown [string];
int  samples = 0;

function automatic void note_control(string name, logic [255:0] value);
  if (!control_unknown.exists(name)) control_unknown[name] = 0;
  if ($isunknown(value)) begin
    if (control_unknown[name] == 0) control_first[name] = $time;
    control_unknown[name]++;
  end
endfunction

function automatic void note_data(string name, logic [255:0] value);
  if (!data_unknown.exists(name)) data_unknown[name] = 0;
  if ($isunknown(value)) data_unknown[name]++;
endfunction

// VERDICT
function automatic string padded(string text, int width);
  while (text.len() < width) text = {text, " "};
  return text;
endfunction

function automatic void report(string level, time window);
  int failed = 0;

  foreach (control_unknown[name]) begin
    if (control_unknown[name] == 0) begin
      $display("control %s known in all %0d samples", padded(name, 16), samples);
    end else begin
      $display("control %s UNKNOWN in %0d of %0d samples, first at %0d ps", padded(name, 16), control_unknown[name],
               samples, control_first[name] / 1ps);
      failed++;
    end
  end
  foreach (data_unknown[name]) begin
    $display("data    %s unknown in %0d of %0d samples (not judged)", padded(name, 16), data_unknown[name],
             samples);
  end

  if (samples == 0 || control_unknown.size() == 0) begin
    $error("FOUR STATE FAIL: %s, nothing was sampled", level);
  end else if (failed == 0) begin
    $display("FOUR STATE PASS: %s, %0d control outputs known for %0d ns after reset", level,
             control_unknown.size(), window / 1ns);
  end else begin
    $error("FOUR STATE FAIL: %s, %0d of %0d control outputs unknown after reset", level, failed,
           control_unknown.size());
  end
endfunction
