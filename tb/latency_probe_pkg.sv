// ============================================================================
// latency_probe_pkg.sv : edge count and bank writes seen at the macros
// ============================================================================
package latency_probe_pkg;

  typedef struct {
    longint      edge_index;
    string       macro;
    bit [8:0]    addr;
    bit [31:0]   data;
    bit [31:0]   mask;
  } write_t;

  // Edges of clk_map since time 0, advanced after every process of the edge
  // has read it
  longint edge_count = 0;
  write_t writes[$];

endpackage
