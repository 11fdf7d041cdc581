// ============================================================================
// magway_latency_pkg.sv    Window register loads for the latency proof
// ============================================================================

package magway_latency_pkg;

    // Rows as {lanes, column, row, component}, the fields of an east beat
    typedef struct {
        longint       cycle;
        logic [19:0]  row;
    } window_load_t;

    window_load_t loads [$];

endpackage
