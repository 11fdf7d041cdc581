// ============================================================================
// fakeram7_256x256.sv    Behavioural line-buffer SRAM for project benches
// ============================================================================

// The kit's model ORs each write into the old word, so the project's own
// benches use this one, which writes the word and reads the old one.
module fakeram7_256x256 (
    output logic [255:0]  rd_out,
    input  logic [7:0]    addr_in,
    input  logic          we_in,
    input  logic [255:0]  wd_in,
    input  logic          clk,
    input  logic          ce_in
);

    logic [255:0]  mem [256];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
