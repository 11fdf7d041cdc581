// ============================================================================
// magway_latency_tap.sv    Window register load tap for the latency proof
// ============================================================================

module magway_latency_tap #(
    parameter int LANES = 3
) (
    input  logic              clk,
    input  logic              issue,
    input  logic [1:0]        component,
    input  logic [2:0]        row,
    input  logic [10:0]       column,
    input  logic [LANES-1:0]  lanes
);

    // Rising edges of clk, numbered as the testbench counts its cycles
    longint  edges   = 0;
    bit      issued  = 0;
    bit      holding = 0;

    magway_latency_pkg::window_load_t  held;

    // A row issued in one cycle is loaded at the edge that ends it. It is
    // read between edges, when the register has settled, and published at
    // the next rising edge, so that the testbench never reads the queue in
    // the time step that writes it.
    always @(negedge clk) begin
        if (issued) begin
            held.cycle = edges;
            held.row   = {4'(lanes), column, row, component};
            holding    = 1;
        end
        issued = issue;
    end

    always @(posedge clk) begin
        edges++;
        if (holding)
            magway_latency_pkg::loads.push_back(held);
        holding = 0;
    end

endmodule

bind magway_window magway_latency_tap #(
    .LANES (LANES)
) u_latency_tap (
    .clk       (clk),
    .issue     (issue),
    .component (window_component),
    .row       (window_row),
    .column    (window_column),
    .lanes     (window_lanes)
);
