// -----------------------------------------------------------------------------
// rrs_unswap.v  Unswap walker over previous-epoch RIT entries
// -----------------------------------------------------------------------------

module rrs_unswap (
    input  wire        clk,
    input  wire        rst,
    input  wire        flip,
    output wire        scan_restart,
    output wire        scan_req,
    input  wire        scan_done,
    input  wire        scan_found,
    input  wire [4:0]  scan_bank,
    input  wire [16:0] scan_row,
    input  wire [16:0] scan_partner,
    input  wire        scan_end,
    output wire        unswap_valid,
    output wire [4:0]  unswap_bank,
    output wire [16:0] unswap_row_x,
    output wire [16:0] unswap_row_y,
    input  wire        unswap_taken,
    input  wire        unswap_finished,
    output wire        walker_busy,
    output wire        walker_done
);

    localparam [1:0] WALK_IDLE  = 2'd0;
    localparam [1:0] WALK_SCAN  = 2'd1;
    localparam [1:0] WALK_OFFER = 2'd2;
    localparam [1:0] WALK_WAIT  = 2'd3;

    reg  [1:0]  state;
    reg         restart_q;
    reg         restart_pending;
    reg  [4:0]  pair_bank;
    reg  [16:0] pair_row_x;
    reg  [16:0] pair_row_y;

    // A flip is expected only while the walker is idle. One that arrives
    // during an unswap restarts the scan once that unswap has finished.
    always @(posedge clk) begin
        if (rst) begin
            state <= WALK_IDLE;
            restart_q <= 1'b0;
            restart_pending <= 1'b0;
        end else begin
            restart_q <= 1'b0;

            case (state)

                WALK_IDLE: begin
                    if (flip) begin
                        restart_q <= 1'b1;
                        state <= WALK_SCAN;
                    end
                end

                WALK_SCAN: begin
                    if (flip) begin
                        restart_q <= 1'b1;
                    end else if (scan_done & scan_found) begin
                        state <= WALK_OFFER;
                    end else if (scan_end) begin
                        state <= WALK_IDLE;
                    end
                end

                WALK_OFFER: begin
                    if (flip) begin
                        restart_pending <= 1'b1;
                    end
                    if (unswap_taken & unswap_finished) begin
                        state <= WALK_SCAN;
                    end else if (unswap_taken) begin
                        state <= WALK_WAIT;
                    end
                end

                WALK_WAIT: begin
                    if (flip) begin
                        restart_pending <= 1'b1;
                    end
                    if (unswap_finished) begin
                        state <= WALK_SCAN;
                    end
                end

            endcase

            if (restart_pending & (state == WALK_SCAN)) begin
                restart_q <= 1'b1;
                restart_pending <= 1'b0;
            end
        end
    end

    // pair found by the scan
    always @(posedge clk) begin
        if ((state == WALK_SCAN) & scan_done) begin
            pair_bank <= scan_bank;
            pair_row_x <= scan_row;
            pair_row_y <= scan_partner;
        end
    end

    // The scan request drops while a restart is on its way, so the RIT never
    // starts a scan from the old position in that cycle.
    assign scan_restart = restart_q;
    assign scan_req = (state == WALK_SCAN) & ~restart_q & ~restart_pending;
    assign unswap_valid = (state == WALK_OFFER);
    assign unswap_bank = pair_bank;
    assign unswap_row_x = pair_row_x;
    assign unswap_row_y = pair_row_y;
    assign walker_busy = (state != WALK_IDLE);
    assign walker_done = (state == WALK_IDLE);

endmodule
