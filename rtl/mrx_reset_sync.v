// ---------------------------------------------------------------------------
// mrx_reset_sync.v  reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module mrx_reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    // Asserted and released on the second clock edge, so that no register
    // of the domain changes between its own edges.
    always @(posedge clk) begin
        first_stage  <= rst_async_n;
        second_stage <= first_stage;
    end

    // The raw reset is used in scan mode so that the tester controls it.
    assign rst_sync_n = scan_mode ? rst_async_n : second_stage;

endmodule
