// ----------------------------------------------------------------------------
// wb_report.sv    error count and messages of the testbench
// ----------------------------------------------------------------------------
package wb_report_pkg;

  int     errors = 0;
  int     printed_limit = 40;
  longint now_edge = 0;

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= printed_limit || check == "timeout" || check == "watchdog") begin
      $display("ERROR %0d [%s] edge %0d: %s", errors, check, now_edge, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", now_edge, message);
  endfunction

endpackage
