// Bench check registry

package tsd_check_pkg;

  // checks bound into the block's RTL modules register here, so that the
  // bench can collect their verdicts without naming their places
  int attached = 0;
  int reported = 0;
  int failures = 0;
  bit report_now = 1'b0;

  // the bench's cycle count, for the checks' messages
  longint cycle = 0;

  // what the run requires of the checks
  bit require_every_macro = 1'b0;
  bit require_skid_fill = 1'b0;
  bit require_read_wait = 1'b0;
  bit require_meeting = 1'b0;

  // names of the attached checks, for the log
  string names = "";

  function automatic void attach(string name);
    attached = attached + 1;
    names = {names, names == "" ? "" : ", ", name};
  endfunction

  function automatic void report_result(int count);
    failures = failures + count;
    reported = reported + 1;
  endfunction

endpackage
