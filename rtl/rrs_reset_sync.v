// -----------------------------------------------------------------------------
// rrs_reset_sync.v  Reset synchronizer and distribution
// -----------------------------------------------------------------------------

module rrs_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_async_n,
    output rst
);

    // Asynchronous assertion, synchronous release
    // These two flops are the only ones with an asynchronous clear, and they
    // stay out of the scan chains.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Scan modes take the reset straight from the pin
    assign rst_async_n = test_mode ? rst_n_in : sync_stage2;

    // Synchronous distribution
    reg dist_stage1;
    reg dist_stage2;

    always @(posedge clk) begin
        dist_stage1 <= ~rst_async_n;
        dist_stage2 <= dist_stage1;
    end

    assign rst = dist_stage2;

endmodule
