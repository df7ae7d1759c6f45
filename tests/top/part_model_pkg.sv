// Partition stand-in settings and counters

package part_model_pkg;

  // Set by the bench
  int stall_percent = 20;
  int writeback_depth = 16;
  int request_window = 8;

  // Kept by the partitions
  int model_errors = 0;
  int halo_delivered [6];
  int requests_served [6];
  int loads_taken [6];

  function automatic void model_error(string text);
    model_errors++;
    $display("MODEL ERROR %0t: %s", $time, text);
  endfunction

  // Sites of a sub-lattice in sweep order
  function automatic int site_count(logic [3:0] extent);
    int count = 16;
    for (int dimension = 0; dimension < 4; dimension++) begin
      if (extent[dimension]) count = count * 2;
    end
    return count;
  endfunction

  function automatic bit site_valid(logic [3:0] extent, logic [7:0] site);
    for (int dimension = 0; dimension < 4; dimension++) begin
      if (!extent[dimension] && site[2*dimension+1]) return 0;
    end
    return 1;
  endfunction

  function automatic logic [7:0] site_at(logic [3:0] extent, int index);
    int found = 0;
    for (int site = 0; site < 256; site++) begin
      if (site_valid(extent, 8'(site))) begin
        if (found == index) return 8'(site);
        found++;
      end
    end
    return 8'hff;
  endfunction

  // The neighbour whose link stands in for the halo read of link number
  function automatic int neighbour_of(int part, int link);
    return (link + 3 * part) % 20;
  endfunction

endpackage
