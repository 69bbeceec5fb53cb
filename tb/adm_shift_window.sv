// Scan shift window that the bench opens and the memory models watch.
`ifndef ADM_SHIFT_WINDOW
`define ADM_SHIFT_WINDOW

package adm_shift_window;
  bit quiet;                            // scan shift has run long enough for every macro to be held
  int accesses;
  string first_access;

  function automatic void access(string name);
    if (accesses == 0)
      first_access = name;
    accesses++;
  endfunction
endpackage

`endif
