// ----------------------------------------------------------------------
// clock_check_pkg.sv  Count of SRAM port clock edges with no access
// ----------------------------------------------------------------------
// The macro models add one for every rising edge of a port clock whose
// access enable is low at that edge. The specification (section 2.1, Clock
// gates) lets a port clock run only in a cycle with an access on that port,
// or while the core domain is in reset, so the bench compares the count at
// each core edge with its reset window. A gate held open changes no value at
// any port, so this count is the only place it shows.
// The bench reads differences of the count, never its start value, because
// gate-level runs may start every variable at random.
package clock_check_pkg;

  int unsigned idle_edges;

  // Icarus takes no package variable as a target outside its package
  function automatic void count_idle_edge();
    idle_edges = idle_edges + 1;
  endfunction

endpackage
