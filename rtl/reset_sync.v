// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,     // port reset
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // Test mode hands the port reset straight to the domain for scan control.
    assign rst_n_out = test_mode ? rst_n_in : stage2_reg;

endmodule
