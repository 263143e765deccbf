`timescale 1ns / 1ps

package unit_check;

  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string what);
    if (failures == 0) first_failure = what;
    failures++;
    if (failures <= 12 || $test$plusargs("verbose")) $display("error at %0t ps: %s", $time, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    if (!condition) fail(what);
  endfunction

  // prints the one result line and ends the simulation
  task automatic finish(input string name);
    if (failures == 0) begin
      $display("PASS %s", name);
      $finish;
    end else begin
      $display("FAIL %s: %s (%0d errors)", name, first_failure, failures);
      $fatal(1, "%s failed", name);
    end
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // a half period drawn within permille of its nominal value, so clock phases drift
  function automatic real jittered(input real half, input int permille);
    return half * (1.0 + real'(random_range(-permille, permille)) / 1000.0);
  endfunction

endpackage
