module pfc_regs (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        cg_test,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    input  logic        err_row,
    input  logic        err_sof,
    input  logic        busy,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        cfg_enable,
    output logic        cfg_bypass,
    output logic [8:0]  cfg_width,
    output logic [10:0] cfg_height,
    output logic [9:0]  cfg_bright_thr,
    output logic [15:0] cfg_var_thr,
    output logic [9:0]  cfg_chroma_thr,
    output logic [4:0]  cfg_strength,
    output logic [15:0] cfg_eps
);

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_WIDTH = 8'h08;
    localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
    localparam logic [7:0] ADDR_BRIGHT_THR = 8'h10;
    localparam logic [7:0] ADDR_VAR_THR = 8'h14;
    localparam logic [7:0] ADDR_CHROMA_THR = 8'h18;
    localparam logic [7:0] ADDR_STRENGTH = 8'h1C;
    localparam logic [7:0] ADDR_EPS = 8'h20;
    localparam logic [7:0] ADDR_LOWLIGHT_GAIN = 8'h24;
    localparam logic [7:0] ADDR_REVISION = 8'h28;

    localparam logic [15:0] REVISION = 16'h000A;

    logic        reg_up;
    logic        pix_up;
    logic        pix_up_synced;
    logic        reg_up_synced;

    logic        transfer_busy;
    logic        transfer_write;
    logic [7:0]  transfer_addr;
    logic [15:0] transfer_wdata;
    logic        request_toggle;
    logic        request_sent;
    logic        request_toggle_synced;
    logic        request_seen;
    logic        ack_toggle_synced;
    logic        accept;
    logic        acknowledge;

    logic        take;
    logic        write_take;
    logic        file_enable;
    logic        file_clk;
    logic [15:0] read_value;
    logic [15:0] read_hold;

    logic        row_error;
    logic        sof_error;
    logic        clear_row_error;
    logic        clear_sof_error;
    logic [8:0]  width_clamped;
    logic [10:0] height_clamped;
    logic [4:0]  strength_clamped;

    // up state of each domain
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_up <= 1'b0;
        end else begin
            reg_up <= 1'b1;
        end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_up <= 1'b0;
        end else begin
            pix_up <= 1'b1;
        end
    end

    pfc_sync #(.WIDTH(1), .STAGES(2)) u_pix_up_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (pix_up),
        .q     (pix_up_synced)
    );

    pfc_sync #(.WIDTH(1), .STAGES(2)) u_reg_up_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (reg_up),
        .q     (reg_up_synced)
    );

    // request side
    // The transfer register has no reset, so a request still crossing when the register
    // domain is reset reads stable data on the pixel side.
    assign accept = reg_req && !transfer_busy && !reg_ack;

    always_ff @(posedge reg_clk) begin
        if (accept) begin
            transfer_write <= reg_write;
            transfer_addr <= reg_addr;
            transfer_wdata <= reg_wdata;
        end
    end

    pfc_sync #(.WIDTH(1), .STAGES(3)) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (request_seen),
        .q     (ack_toggle_synced)
    );

    assign acknowledge = request_sent && pix_up_synced && (ack_toggle_synced == request_toggle);

    // A pixel reset clears the toggle and the request is sent again once the pixel domain is up.
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            transfer_busy <= 1'b0;
            request_toggle <= 1'b0;
            request_sent <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= acknowledge;
            if (accept) begin
                transfer_busy <= 1'b1;
            end else if (acknowledge) begin
                transfer_busy <= 1'b0;
            end
            if (!pix_up_synced) begin
                request_toggle <= 1'b0;
                request_sent <= 1'b0;
            end else if (acknowledge) begin
                request_sent <= 1'b0;
            end else if ((accept || transfer_busy) && !request_sent) begin
                request_toggle <= !request_toggle;
                request_sent <= 1'b1;
            end
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_rdata <= 16'h0000;
        end else if (acknowledge && !transfer_write) begin
            reg_rdata <= read_hold;
        end
    end

    // pixel side
    pfc_sync #(.WIDTH(1), .STAGES(3)) u_request_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (request_toggle),
        .q     (request_toggle_synced)
    );

    assign take = reg_up_synced && (request_toggle_synced != request_seen);

    assign write_take = take && transfer_write;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            request_seen <= 1'b0;
        end else if (!reg_up_synced) begin
            request_seen <= 1'b0;
        end else if (take) begin
            request_seen <= request_toggle_synced;
        end
    end

    // read mux
    always_comb begin
        read_value = 16'h0000;
        case (transfer_addr)
            ADDR_CTRL: begin
                read_value[0] = cfg_enable;
                read_value[1] = cfg_bypass;
            end
            ADDR_STATUS: begin
                read_value[0] = row_error;
                read_value[1] = sof_error;
                read_value[8] = busy;
            end
            ADDR_WIDTH: read_value[8:0] = cfg_width;
            ADDR_HEIGHT: read_value[10:0] = cfg_height;
            ADDR_BRIGHT_THR: read_value[9:0] = cfg_bright_thr;
            ADDR_VAR_THR: read_value = cfg_var_thr;
            ADDR_CHROMA_THR: read_value[9:0] = cfg_chroma_thr;
            ADDR_STRENGTH: read_value[4:0] = cfg_strength;
            ADDR_EPS: read_value = cfg_eps;
            ADDR_LOWLIGHT_GAIN: read_value = 16'h0000;
            ADDR_REVISION: read_value = REVISION;
            default: read_value = 16'h0000;
        endcase
    end

    always_ff @(posedge pix_clk) begin
        if (take && !transfer_write) begin
            read_hold <= read_value;
        end
    end

    // clamps
    always_comb begin
        if (transfer_wdata < 16'd16) begin
            width_clamped = 9'd16;
        end else if (transfer_wdata > 16'd256) begin
            width_clamped = 9'd256;
        end else begin
            width_clamped = transfer_wdata[8:0];
        end
    end

    always_comb begin
        if (transfer_wdata < 16'd16) begin
            height_clamped = 11'd16;
        end else if (transfer_wdata > 16'd2047) begin
            height_clamped = 11'd2047;
        end else begin
            height_clamped = transfer_wdata[10:0];
        end
    end

    always_comb begin
        if (transfer_wdata > 16'd16) begin
            strength_clamped = 5'd16;
        end else begin
            strength_clamped = transfer_wdata[4:0];
        end
    end

    // register file
    // The gate also opens in reset, so a simulation that starts in reset without a reset edge
    // still loads the reset values.
    assign file_enable = write_take || !pix_rst_n;

    pfc_clock_gate u_file_gate (
        .clk         (pix_clk),
        .enable      (file_enable),
        .test_enable (cg_test),
        .gated_clk   (file_clk)
    );

    always_ff @(posedge file_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            cfg_enable <= 1'b1;
            cfg_bypass <= 1'b0;
            cfg_width <= 9'd256;
            cfg_height <= 11'd800;
            cfg_bright_thr <= 10'd512;
            cfg_var_thr <= 16'd64;
            cfg_chroma_thr <= 10'd32;
            cfg_strength <= 5'd12;
            cfg_eps <= 16'd16;
        end else if (write_take) begin
            case (transfer_addr)
                ADDR_CTRL: begin
                    cfg_enable <= transfer_wdata[0];
                    cfg_bypass <= transfer_wdata[1];
                end
                ADDR_WIDTH: cfg_width <= width_clamped;
                ADDR_HEIGHT: cfg_height <= height_clamped;
                ADDR_BRIGHT_THR: cfg_bright_thr <= transfer_wdata[9:0];
                ADDR_VAR_THR: cfg_var_thr <= transfer_wdata;
                ADDR_CHROMA_THR: cfg_chroma_thr <= transfer_wdata[9:0];
                ADDR_STRENGTH: cfg_strength <= strength_clamped;
                ADDR_EPS: cfg_eps <= transfer_wdata;
                default: ;
            endcase
        end
    end

    // status bits, error wins over clear
    assign clear_row_error = write_take && (transfer_addr == ADDR_STATUS) && transfer_wdata[0];
    assign clear_sof_error = write_take && (transfer_addr == ADDR_STATUS) && transfer_wdata[1];

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            row_error <= 1'b0;
            sof_error <= 1'b0;
        end else begin
            row_error <= err_row || (row_error && !clear_row_error);
            sof_error <= err_sof || (sof_error && !clear_sof_error);
        end
    end

endmodule
