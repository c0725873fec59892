// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
    input  clk,
    input  rst_n_raw,
    input  test_mode,
    output rst_n_sync
);

    reg stage_first;
    reg stage_second;

    always @(posedge clk or negedge rst_n_raw) begin
        if (!rst_n_raw) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // The tester drives the resets directly during scan shift
    assign rst_n_sync = test_mode ? rst_n_raw : stage_second;

endmodule
