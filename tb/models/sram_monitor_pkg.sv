package sram_monitor_pkg;

  typedef struct {
    string macro;
    int row;
  } sram_write_t;

  // writes not yet taken by the testbench
  sram_write_t writes [$];

  function automatic void note_write(input string macro, input int row);
    sram_write_t entry;
    entry.macro = macro;
    entry.row = row;
    writes.push_back(entry);
  endfunction

endpackage
