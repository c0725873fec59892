// Stage offset input: rounds each sample to a shift and sends it to the lanes
module offset_input (
    input            clk,
    input            rst_n,
    input            flush,
    input            offset_drain,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [15:0] offset_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input            offset_valid,
    output reg       offset_ready,
    input      [3:0] lane_ready,
    output reg       shift_valid,
    output reg [4:0] shift_base,
    output reg       idle
);

    // Edge registers. Only the whole pixels and the half bit decide the
    // shift, so the finer fraction bits are not captured.
    reg [4:0] sample;
    reg       taken;

    wire accept = offset_valid && offset_ready;

    always @(posedge clk) begin
        sample <= offset_data[15:11];
    end

    // Nearest pixel, halves up, then the first group's column 8 - s
    wire [4:0] shift = {sample[4], sample[4:1]} + {4'd0, sample[0]};
    wire [4:0] first_column = 5'd8 - shift;

    always @(posedge clk) begin
        shift_base <= first_column;
    end

    // The lanes' ready flags lag a sample by two cycles, so we hold
    // offset_ready low for that long after each accepted sample.
    reg [1:0] hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            shift_valid <= 1'b0;
            hold <= 2'd0;
            offset_ready <= 1'b0;
            idle <= 1'b1;
        end else if (flush) begin
            taken <= 1'b0;
            shift_valid <= 1'b0;
            hold <= 2'd0;
            offset_ready <= 1'b0;
            idle <= 1'b1;
        end else begin
            taken <= accept && !offset_drain;
            shift_valid <= taken;
            if (accept && !offset_drain) begin
                hold <= 2'd2;
            end else if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end
            offset_ready <= offset_drain || ((&lane_ready) && (hold == 2'd0) && !accept);
            idle <= !(accept && !offset_drain) && !taken;
        end
    end

endmodule
