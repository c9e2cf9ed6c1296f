// -----------------------------------------------------------------------------
// rrs_regs.v  Control and status registers
// -----------------------------------------------------------------------------

module rrs_regs (
    input              clk,
    input              rst,
    input              acc_valid,
    input              acc_we,
    input      [7:0]   acc_addr,
    input      [31:0]  acc_wdata,
    output reg [31:0]  acc_rdata,
    output reg         cfg_enable,
    output reg [18:0]  cfg_threshold,
    output reg [15:0]  cfg_epoch_refs,
    output reg [15:0]  cfg_unswap_margin,
    output reg [7:0]   cfg_hazard_cycles,
    output reg [15:0]  cfg_seg_wait,
    output reg [7:0]   cfg_wr_lat,
    output reg [7:0]   cfg_t_rcd,
    output reg [7:0]   cfg_t_rp,
    output reg [7:0]   cfg_t_ras,
    output reg [7:0]   cfg_t_rtp,
    output reg [7:0]   cfg_t_wrp,
    output reg [7:0]   cfg_t_rrd_s,
    output reg [7:0]   cfg_t_rrd_l,
    output reg [7:0]   cfg_t_faw,
    output reg [7:0]   cfg_t_ccd_s,
    output reg [7:0]   cfg_t_ccd_l,
    output reg [7:0]   cfg_t_ccd_l_wr,
    output reg [7:0]   cfg_t_wtr_s,
    output reg [7:0]   cfg_t_wtr_l,
    output reg [7:0]   cfg_t_rtw,
    output reg [10:0]  cfg_t_rfc,
    output reg         mbist_start_req,
    input              st_init_done,
    input              st_busy,
    input              st_mbist_running,
    input              st_mbist_done,
    input              st_mbist_fail,
    input              st_sweep_busy,
    input              st_walker_busy,
    input              ev_mbist_rejected,
    input              ev_swap_deferred,
    input              ev_swap_commit,
    input              ev_unswap_commit,
    input              ev_flip,
    input      [13:0]  rit_entries,
    input      [415:0] mbist_misr,
    input      [12:0]  mbist_fail_map
);

    // Register map
    localparam ID_ADDR            = 8'h00;
    localparam CTRL_ADDR          = 8'h01;
    localparam STATUS_ADDR        = 8'h02;
    localparam THRESHOLD_ADDR     = 8'h03;
    localparam EPOCH_REFS_ADDR    = 8'h04;
    localparam UNSWAP_MARGIN_ADDR = 8'h05;
    localparam HAZARD_CYCLES_ADDR = 8'h06;
    localparam SEG_WAIT_ADDR      = 8'h07;
    localparam WR_LAT_ADDR        = 8'h08;
    localparam T_RCD_ADDR         = 8'h10;
    localparam T_RP_ADDR          = 8'h11;
    localparam T_RAS_ADDR         = 8'h12;
    localparam T_RTP_ADDR         = 8'h13;
    localparam T_WRP_ADDR         = 8'h14;
    localparam T_RRD_S_ADDR       = 8'h15;
    localparam T_RRD_L_ADDR       = 8'h16;
    localparam T_FAW_ADDR         = 8'h17;
    localparam T_CCD_S_ADDR       = 8'h18;
    localparam T_CCD_L_ADDR       = 8'h19;
    localparam T_CCD_L_WR_ADDR    = 8'h1A;
    localparam T_WTR_S_ADDR       = 8'h1B;
    localparam T_WTR_L_ADDR       = 8'h1C;
    localparam T_RTW_ADDR         = 8'h1D;
    localparam T_RFC_ADDR         = 8'h1E;
    localparam SWAPS_ADDR         = 8'h20;
    localparam UNSWAPS_ADDR       = 8'h21;
    localparam DEFERRED_ADDR      = 8'h22;
    localparam EPOCHS_ADDR        = 8'h23;
    localparam RIT_ENTRIES_ADDR   = 8'h24;
    localparam MBIST_FAIL_ADDR    = 8'h3D;

    localparam ID_VALUE           = 32'h5252_5301;
    localparam WR_LAT_MIN         = 8'd4;

    wire write = acc_valid & acc_we;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
        end else if (write && acc_addr == CTRL_ADDR) begin
            cfg_enable <= acc_wdata[0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_threshold <= 19'd512;
        end else if (write && acc_addr == THRESHOLD_ADDR) begin
            cfg_threshold <= acc_wdata[18:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_epoch_refs <= 16'd8192;
        end else if (write && acc_addr == EPOCH_REFS_ADDR) begin
            cfg_epoch_refs <= acc_wdata[15:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_unswap_margin <= 16'd1024;
        end else if (write && acc_addr == UNSWAP_MARGIN_ADDR) begin
            cfg_unswap_margin <= acc_wdata[15:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_hazard_cycles <= 8'd24;
        end else if (write && acc_addr == HAZARD_CYCLES_ADDR) begin
            cfg_hazard_cycles <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_seg_wait <= 16'd256;
        end else if (write && acc_addr == SEG_WAIT_ADDR) begin
            cfg_seg_wait <= acc_wdata[15:0];
        end
    end

    // Write latency below the copy path's minimum is raised to it
    always @(posedge clk) begin
        if (rst) begin
            cfg_wr_lat <= 8'd17;
        end else if (write && acc_addr == WR_LAT_ADDR) begin
            cfg_wr_lat <= (acc_wdata[7:0] < WR_LAT_MIN) ? WR_LAT_MIN : acc_wdata[7:0];
        end
    end

    // DRAM timing
    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rcd <= 8'd64;
        end else if (write && acc_addr == T_RCD_ADDR) begin
            cfg_t_rcd <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rp <= 8'd64;
        end else if (write && acc_addr == T_RP_ADDR) begin
            cfg_t_rp <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_ras <= 8'd128;
        end else if (write && acc_addr == T_RAS_ADDR) begin
            cfg_t_ras <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rtp <= 8'd30;
        end else if (write && acc_addr == T_RTP_ADDR) begin
            cfg_t_rtp <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_wrp <= 8'd192;
        end else if (write && acc_addr == T_WRP_ADDR) begin
            cfg_t_wrp <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rrd_s <= 8'd8;
        end else if (write && acc_addr == T_RRD_S_ADDR) begin
            cfg_t_rrd_s <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rrd_l <= 8'd20;
        end else if (write && acc_addr == T_RRD_L_ADDR) begin
            cfg_t_rrd_l <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_faw <= 8'd40;
        end else if (write && acc_addr == T_FAW_ADDR) begin
            cfg_t_faw <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_ccd_s <= 8'd8;
        end else if (write && acc_addr == T_CCD_S_ADDR) begin
            cfg_t_ccd_s <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_ccd_l <= 8'd20;
        end else if (write && acc_addr == T_CCD_L_ADDR) begin
            cfg_t_ccd_l <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_ccd_l_wr <= 8'd40;
        end else if (write && acc_addr == T_CCD_L_WR_ADDR) begin
            cfg_t_ccd_l_wr <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_wtr_s <= 8'd82;
        end else if (write && acc_addr == T_WTR_S_ADDR) begin
            cfg_t_wtr_s <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_wtr_l <= 8'd112;
        end else if (write && acc_addr == T_WTR_L_ADDR) begin
            cfg_t_wtr_l <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rtw <= 8'd16;
        end else if (write && acc_addr == T_RTW_ADDR) begin
            cfg_t_rtw <= acc_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_t_rfc <= 11'd1180;
        end else if (write && acc_addr == T_RFC_ADDR) begin
            cfg_t_rfc <= acc_wdata[10:0];
        end
    end

    // MBIST start request
    always @(posedge clk) begin
        if (rst) begin
            mbist_start_req <= 1'b0;
        end else begin
            mbist_start_req <= write & (acc_addr == CTRL_ADDR) & acc_wdata[1];
        end
    end

    // -------------------------------------------------------------------------
    // Status and counters
    // -------------------------------------------------------------------------

    reg        mbist_rejected_seen;
    reg        swap_deferred_seen;
    reg [31:0] swap_count;
    reg [31:0] unswap_count;
    reg [31:0] deferred_count;
    reg [31:0] epoch_count;

    wire status_write = write & (acc_addr == STATUS_ADDR);

    always @(posedge clk) begin
        if (rst) begin
            mbist_rejected_seen <= 1'b0;
        end else if (ev_mbist_rejected) begin
            mbist_rejected_seen <= 1'b1;
        end else if (status_write && acc_wdata[5]) begin
            mbist_rejected_seen <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            swap_deferred_seen <= 1'b0;
        end else if (ev_swap_deferred) begin
            swap_deferred_seen <= 1'b1;
        end else if (status_write && acc_wdata[7]) begin
            swap_deferred_seen <= 1'b0;
        end
    end

    // Event counters, wrapping
    always @(posedge clk) begin
        if (rst) begin
            swap_count <= 32'd0;
        end else if (ev_swap_commit) begin
            swap_count <= swap_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            unswap_count <= 32'd0;
        end else if (ev_unswap_commit) begin
            unswap_count <= unswap_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            deferred_count <= 32'd0;
        end else if (ev_swap_deferred) begin
            deferred_count <= deferred_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            epoch_count <= 32'd0;
        end else if (ev_flip) begin
            epoch_count <= epoch_count + 32'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Read
    // -------------------------------------------------------------------------

    reg  [31:0] read_value;
    wire [31:0] status_word;

    // Bit 6 is the bridge's core reset flag, merged on the register clock side
    assign status_word = {
        22'd0,
        st_walker_busy,
        st_sweep_busy,
        swap_deferred_seen,
        1'b0,
        mbist_rejected_seen,
        st_mbist_fail,
        st_mbist_done,
        st_mbist_running,
        st_busy,
        st_init_done
    };

    always @(*) begin
        case (acc_addr)
            ID_ADDR:            read_value = ID_VALUE;
            CTRL_ADDR:          read_value = {31'd0, cfg_enable};
            STATUS_ADDR:        read_value = status_word;
            THRESHOLD_ADDR:     read_value = {13'd0, cfg_threshold};
            EPOCH_REFS_ADDR:    read_value = {16'd0, cfg_epoch_refs};
            UNSWAP_MARGIN_ADDR: read_value = {16'd0, cfg_unswap_margin};
            HAZARD_CYCLES_ADDR: read_value = {24'd0, cfg_hazard_cycles};
            SEG_WAIT_ADDR:      read_value = {16'd0, cfg_seg_wait};
            WR_LAT_ADDR:        read_value = {24'd0, cfg_wr_lat};
            T_RCD_ADDR:         read_value = {24'd0, cfg_t_rcd};
            T_RP_ADDR:          read_value = {24'd0, cfg_t_rp};
            T_RAS_ADDR:         read_value = {24'd0, cfg_t_ras};
            T_RTP_ADDR:         read_value = {24'd0, cfg_t_rtp};
            T_WRP_ADDR:         read_value = {24'd0, cfg_t_wrp};
            T_RRD_S_ADDR:       read_value = {24'd0, cfg_t_rrd_s};
            T_RRD_L_ADDR:       read_value = {24'd0, cfg_t_rrd_l};
            T_FAW_ADDR:         read_value = {24'd0, cfg_t_faw};
            T_CCD_S_ADDR:       read_value = {24'd0, cfg_t_ccd_s};
            T_CCD_L_ADDR:       read_value = {24'd0, cfg_t_ccd_l};
            T_CCD_L_WR_ADDR:    read_value = {24'd0, cfg_t_ccd_l_wr};
            T_WTR_S_ADDR:       read_value = {24'd0, cfg_t_wtr_s};
            T_WTR_L_ADDR:       read_value = {24'd0, cfg_t_wtr_l};
            T_RTW_ADDR:         read_value = {24'd0, cfg_t_rtw};
            T_RFC_ADDR:         read_value = {21'd0, cfg_t_rfc};
            SWAPS_ADDR:         read_value = swap_count;
            UNSWAPS_ADDR:       read_value = unswap_count;
            DEFERRED_ADDR:      read_value = deferred_count;
            EPOCHS_ADDR:        read_value = epoch_count;
            RIT_ENTRIES_ADDR:   read_value = {18'd0, rit_entries};
            // MISR0 to MISR12
            8'h30:              read_value = mbist_misr[31:0];
            8'h31:              read_value = mbist_misr[63:32];
            8'h32:              read_value = mbist_misr[95:64];
            8'h33:              read_value = mbist_misr[127:96];
            8'h34:              read_value = mbist_misr[159:128];
            8'h35:              read_value = mbist_misr[191:160];
            8'h36:              read_value = mbist_misr[223:192];
            8'h37:              read_value = mbist_misr[255:224];
            8'h38:              read_value = mbist_misr[287:256];
            8'h39:              read_value = mbist_misr[319:288];
            8'h3A:              read_value = mbist_misr[351:320];
            8'h3B:              read_value = mbist_misr[383:352];
            8'h3C:              read_value = mbist_misr[415:384];
            MBIST_FAIL_ADDR:    read_value = {19'd0, mbist_fail_map};
            default:            read_value = 32'd0;
        endcase
    end

    // Read data for the bridge, held until the next access
    always @(posedge clk) begin
        if (acc_valid) begin
            acc_rdata <= read_value;
        end
    end

endmodule
