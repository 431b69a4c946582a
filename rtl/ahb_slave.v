// AHB-Lite slave

module ahb_slave (
    input  wire         clk_fab,
    input  wire         fab_reset_n,
    input  wire         clk_core,
    input  wire         core_reset_n,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_irq,

    // Configuration
    output reg  [3:0]   mu_shift,
    output reg  [7:0]   report_threshold,
    output reg  [31:0]  ingress_latency,
    output reg  [15:0]  symbol_half,
    output reg  [10:0]  preamble_mask,
    output reg  [14:0]  pilot_amplitude,

    // Status from clk_core
    input  wire         map_rejected,
    input  wire         map_late,
    input  wire         fifo_overflow,
    input  wire [1:0]   drop_bins,
    input  wire         report_lost,
    input  wire [4:0]   report_lost_bursts,
    input  wire         report_ready,
    input  wire         map_current,
    input  wire         frozen,
    input  wire         timestamp_valid,
    input  wire [2:0]   pending_maps,
    input  wire [31:0]  timestamp,
    input  wire [1:0]   half_ready,
    input  wire [7:0]   half0_count,
    input  wire [7:0]   half1_count,
    output wire         unfreeze,
    output wire [1:0]   report_release,

    // SRAM port 1: coefficient banks 0 to 3, modem low, modem high, map, report halves 0 and 1
    // The read registers beside the macros gate their data with sram_select1 and pass it along
    // one 32-bit chain (read_bus); modem_high_kept carries the fields of the modem high word
    // that a read of the low word keeps.
    output reg  [8:0]   sram_csb1,
    output reg  [8:0]   sram_address1,
    output wire [8:0]   sram_select1,
    input  wire [31:0]  read_bus,
    input  wire [16:0]  modem_high_kept,

    // SRAM port 0 writes, on clk_core, for collisions: coefficient banks 0 to 3, modem table, map,
    // report halves 0 and 1
    input  wire [7:0]   sram_write0,
    input  wire [35:0]  coef_address0,
    input  wire [8:0]   modem_address0,
    input  wire [7:0]   map_address0,
    input  wire [7:0]   report_address0
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_ERROR = 3'd1;
    localparam STATE_REGISTER = 3'd2;
    localparam STATE_CAPTURE = 3'd3;
    localparam STATE_DATA = 3'd4;
    localparam STATE_BUS = 3'd5;

    localparam OFFSET_CONTROL = 4'h1;
    localparam OFFSET_INGRESS_LATENCY = 4'h2;
    localparam OFFSET_SYMBOL_HALF = 4'h3;
    localparam OFFSET_PREAMBLE_MASK = 4'h4;
    localparam OFFSET_PILOT_AMPLITUDE = 4'h5;
    localparam OFFSET_IRQ_ENABLE = 4'h8;

    // Decode the address phase
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire word_size = (ahb_hsize == 3'b010);
    wire in_registers = (ahb_haddr[15:6] == 10'd0);
    wire in_coef = (ahb_haddr[15:13] == 3'b001);
    wire in_modem = (ahb_haddr[15:12] == 4'b0100);
    wire in_map = (ahb_haddr[15:10] == 6'b010100);
    wire in_report0 = (ahb_haddr[15:10] == 6'b011000);
    wire in_report1 = (ahb_haddr[15:10] == 6'b011001);
    wire in_memory = in_coef | in_modem | in_map | in_report0 | in_report1;
    wire high_word = in_modem & ahb_haddr[2];
    wire bad = ~word_size | (ahb_hwrite & in_memory);
    wire memory_read = ~ahb_hwrite & in_memory & ~high_word;

    // Subcarrier k goes to bank 2*k[0] + k[1]
    wire [8:0] read_select_now;
    wire [8:0] macro_address = in_coef ? ahb_haddr[12:4] : (in_modem ? ahb_haddr[11:3] : {1'b0, ahb_haddr[9:2]});

    assign read_select_now[0] = in_coef & ~ahb_haddr[2] & ~ahb_haddr[3];
    assign read_select_now[1] = in_coef & ~ahb_haddr[2] & ahb_haddr[3];
    assign read_select_now[2] = in_coef & ahb_haddr[2] & ~ahb_haddr[3];
    assign read_select_now[3] = in_coef & ahb_haddr[2] & ahb_haddr[3];
    assign read_select_now[4] = in_modem;
    assign read_select_now[5] = 1'b0;
    assign read_select_now[6] = in_map;
    assign read_select_now[7] = in_report0;
    assign read_select_now[8] = in_report1;

    // A modem low-word read takes the high word in the same SRAM cycle
    wire [8:0] chip_select_now = read_select_now | {3'b000, in_modem, 5'b00000};

    // Copy the port 0 writes as the macros latch them
    reg  [7:0]  port0_write;
    reg  [35:0] port0_coef_address;
    reg  [8:0]  port0_modem_address;
    reg  [7:0]  port0_map_address;
    reg  [7:0]  port0_report_address;

    always @(posedge clk_core) begin
        port0_write <= sram_write0;
        port0_coef_address <= coef_address0;
        port0_modem_address <= modem_address0;
        port0_map_address <= map_address0;
        port0_report_address <= report_address0;
    end

    // Compare the copied writes with the port 1 read
    // A read latched at a clk_fab edge uses the array in the low half of that clk_fab cycle. The
    // writes latched at the same edge and at the clk_core edge after it can meet it there, so the
    // check at the next clk_fab edge covers both: the later one directly, the earlier one
    // through hit_last.
    reg  [2:0] state;
    reg  [8:0] read_select;
    reg        hit_last;
    wire [7:0] read_target = {read_select[8:6], read_select[4:0]};
    wire [7:0] address_match;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : compare
            assign address_match[bank] = (port0_coef_address[9*bank +: 9] == sram_address1);
        end
    endgenerate

    assign address_match[4] = (port0_modem_address == sram_address1);
    assign address_match[5] = (port0_map_address == sram_address1[7:0]);
    assign address_match[6] = (port0_report_address == sram_address1[7:0]);
    assign address_match[7] = address_match[6];

    wire hit_now = |(read_target & port0_write & address_match);

    always @(posedge clk_core) begin
        hit_last <= hit_now;
    end

    wire collision = hit_now | hit_last;
    wire start_read = (state == STATE_IDLE) & transfer & ~bad & memory_read;

    // Port 1 controls
    // The select stays low for a second read, which replaces the first when that one collides.
    always @(posedge clk_fab) begin
        if (!fab_reset_n) begin
            sram_csb1 <= 9'h1FF;
            sram_address1 <= 9'd0;
        end else if (start_read) begin
            sram_csb1 <= ~chip_select_now;
            sram_address1 <= macro_address;
        end else if ((state == STATE_CAPTURE) | ((state == STATE_DATA) & collision)) begin
            sram_csb1 <= sram_csb1;
        end else begin
            sram_csb1 <= 9'h1FF;
        end
    end

    // One read bus from the nine read registers
    // Each macro's wrapper ORs its read register, gated by its select, into the bus that the
    // next macro along the die passes on (architecture: one 32-bit read bus to the AHB slave).
    assign sram_select1 = read_select;

    // Status on clk_core
    reg         post_toggle;
    reg  [3:0]  post_offset;
    reg  [3:0]  post_data;
    wire [3:0]  status_sticky;
    wire        irq_report_ready;
    wire [15:0] drop_count;
    wire [15:0] overflow_count;
    wire [15:0] report_lost_count;

    status_registers u_status (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .post_toggle        (post_toggle),
        .post_offset        (post_offset),
        .post_data          (post_data),
        .map_rejected       (map_rejected),
        .map_late           (map_late),
        .fifo_overflow      (fifo_overflow),
        .drop_bins          (drop_bins),
        .report_lost        (report_lost),
        .report_lost_bursts (report_lost_bursts),
        .report_ready       (report_ready),
        .status_sticky      (status_sticky),
        .irq_report_ready   (irq_report_ready),
        .drop_count         (drop_count),
        .overflow_count     (overflow_count),
        .report_lost_count  (report_lost_count),
        .unfreeze           (unfreeze),
        .report_release     (report_release)
    );

    // Register read values
    reg  [3:0]  read_offset;
    reg         read_registers;
    reg         read_high_word;
    reg  [2:0]  irq_enable;
    reg  [8:0]  kept_power;
    reg  [7:0]  kept_summary;
    reg  [31:0] register_value;

    // Error interrupt, high while any STATUS error bit is set
    wire        irq_error = |status_sticky;
    wire [2:0]  irq_status = {irq_error, irq_report_ready, frozen};

    always @(*) begin
        case (read_offset)
            4'h0:    register_value = 32'h4B455131;
            4'h1:    register_value = {16'd0, report_threshold, 4'd0, mu_shift};
            4'h2:    register_value = ingress_latency;
            4'h3:    register_value = {16'd0, symbol_half};
            4'h4:    register_value = {21'd0, preamble_mask};
            4'h5:    register_value = {17'd0, pilot_amplitude};
            4'h6:    register_value = {18'd0, pending_maps, timestamp_valid, frozen, map_current, 4'd0, status_sticky};
            4'h7:    register_value = {29'd0, irq_status};
            4'h8:    register_value = {29'd0, irq_enable};
            4'h9:    register_value = {8'd0, half1_count, half0_count, 6'd0, half_ready};
            4'hA:    register_value = {16'd0, drop_count};
            4'hB:    register_value = {16'd0, overflow_count};
            4'hC:    register_value = {16'd0, report_lost_count};
            4'hD:    register_value = timestamp;
            default: register_value = 32'd0;
        endcase
        if (read_high_word) begin
            register_value = {7'd0, kept_power, 8'd0, kept_summary};
        end else if (!read_registers) begin
            register_value = 32'd0;
        end
    end

    // Transfer sequence
    reg       write_pending;
    reg [3:0] write_offset;

    always @(posedge clk_fab) begin
        if (!fab_reset_n) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;

            // Finish an ERROR response that the reset cuts
            // AHB-Lite asks only for hreadyout high in reset, and a master that has seen the first
            // ERROR cycle waits for the second.
            ahb_hresp <= (state == STATE_ERROR);
            ahb_hrdata <= 32'd0;
            write_pending <= 1'b0;
            write_offset <= 4'd0;
            read_offset <= 4'd0;
            read_registers <= 1'b0;
            read_high_word <= 1'b0;
            read_select <= 9'd0;
            kept_power <= 9'd0;
            kept_summary <= 8'd0;
        end else begin
            write_pending <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (transfer) begin
                        if (bad) begin
                            state <= STATE_ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                        end else if (ahb_hwrite) begin
                            write_pending <= in_registers;
                            write_offset <= ahb_haddr[5:2];
                        end else if (memory_read) begin
                            state <= STATE_CAPTURE;
                            ahb_hreadyout <= 1'b0;
                            read_select <= read_select_now;
                        end else begin
                            state <= STATE_REGISTER;
                            ahb_hreadyout <= 1'b0;
                            read_offset <= ahb_haddr[5:2];
                            read_registers <= in_registers;
                            read_high_word <= high_word;
                        end
                    end
                end

                // Second cycle of the ERROR response
                STATE_ERROR: begin
                    state <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end

                STATE_REGISTER: begin
                    state <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hrdata <= register_value;
                end

                STATE_CAPTURE: begin
                    state <= STATE_DATA;
                end

                // Take the next read while port 0 writes the same word
                STATE_DATA: begin
                    if (!collision) begin
                        state <= STATE_BUS;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hrdata <= read_bus;
                    if (read_select[4]) begin
                        kept_power <= modem_high_kept[16:8];
                        kept_summary <= modem_high_kept[7:0];
                    end
                end
            endcase
        end
    end

    // Configuration writes, and writes posted to clk_core
    wire write_local = write_pending & ((write_offset == OFFSET_CONTROL) | (write_offset == OFFSET_INGRESS_LATENCY) |
                                        (write_offset == OFFSET_SYMBOL_HALF) | (write_offset == OFFSET_PREAMBLE_MASK) |
                                        (write_offset == OFFSET_PILOT_AMPLITUDE) | (write_offset == OFFSET_IRQ_ENABLE));

    // clk_core logic reads these registers directly, so they reset on a clk_fab edge like any
    // other write.
    always @(posedge clk_fab) begin
        if (!fab_reset_n) begin
            mu_shift <= 4'd4;
            report_threshold <= 8'd1;
            ingress_latency <= 32'd0;
            symbol_half <= 16'd102;
            preamble_mask <= 11'h5A5;
            pilot_amplitude <= 15'h5A82;
            irq_enable <= 3'b000;
            post_toggle <= 1'b0;
            post_offset <= 4'd0;
            post_data <= 4'd0;
        end else if (write_pending) begin
            case (write_offset)
                OFFSET_CONTROL: begin
                    mu_shift <= ahb_hwdata[3:0];
                    report_threshold <= ahb_hwdata[15:8];
                end
                OFFSET_INGRESS_LATENCY: begin
                    ingress_latency <= ahb_hwdata;
                end
                OFFSET_SYMBOL_HALF: begin
                    symbol_half <= ahb_hwdata[15:0];
                end
                OFFSET_PREAMBLE_MASK: begin
                    preamble_mask <= ahb_hwdata[10:0];
                end
                OFFSET_PILOT_AMPLITUDE: begin
                    pilot_amplitude <= ahb_hwdata[14:0];
                end
                OFFSET_IRQ_ENABLE: begin
                    irq_enable <= ahb_hwdata[2:0];
                end
                default: begin
                end
            endcase
            if (!write_local) begin
                post_toggle <= ~post_toggle;
                post_offset <= write_offset;
                post_data <= ahb_hwdata[3:0];
            end
        end
    end

    // Interrupt
    always @(posedge clk_fab) begin
        if (!fab_reset_n) begin
            ahb_irq <= 1'b0;
        end else begin
            ahb_irq <= |(irq_status & irq_enable);
        end
    end

endmodule
