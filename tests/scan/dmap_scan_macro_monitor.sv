// Clock edges and chip enables of each SRAM macro while the scan bench shifts

package dmap_scan_macros;

  // set by the bench over the shift, and raised where it reads scan_out
  bit shifting;
  event sample;

  // one entry per macro, in the order the monitors start
  string names[$];
  string masters[$];
  int edges[$];
  int unknown_edges[$];
  int enabled[$];
  int unknown_enabled[$];

  function automatic int register(string name, string master);
    names.push_back(name);
    masters.push_back(master);
    edges.push_back(0);
    unknown_edges.push_back(0);
    enabled.push_back(0);
    unknown_enabled.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// Bound into every instance of a macro model, so the macros are found by their master.
module dmap_scan_macro_monitor #(
  parameter string MASTER = ""
) (
  input wire clk,
  input wire ce_in
);

  int index;

  // The monitor's own name ends in its instance name, which is dropped to leave the macro's.
  initial begin
    string path;
    int last;
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") begin
      last--;
    end
    index = dmap_scan_macros::register(path.substr(0, last - 1), MASTER);
  end

  // edges
  // A rise to an unknown level is counted apart from a clean one.
  always @(posedge clk) begin
    if (dmap_scan_macros::shifting) begin
      if (clk === 1'b1) begin
        dmap_scan_macros::edges[index]++;
      end else begin
        dmap_scan_macros::unknown_edges[index]++;
      end
    end
  end

  // chip enable
  always @(dmap_scan_macros::sample) begin
    if (ce_in === 1'b1) begin
      dmap_scan_macros::enabled[index]++;
    end else if (ce_in !== 1'b0) begin
      dmap_scan_macros::unknown_enabled[index]++;
    end
  end

endmodule
