// Bin classifier

module classifier (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // FIFO head
    input  wire        fifo_valid,
    input  wire [77:0] fifo_entry,
    output wire        fifo_pop,

    // Map RAM port 0
    output wire        map_ram_csb,
    output wire        map_ram_web,
    output wire [3:0]  map_ram_wmask,
    output wire [7:0]  map_ram_addr,
    output wire [31:0] map_ram_din,
    input  wire [31:0] map_ram_dout,

    // MAP loader
    input  wire        map_write_valid,
    input  wire [7:0]  map_write_address,
    input  wire [31:0] map_write_data,
    output reg         map_write_done,
    input  wire        pending_valid,
    input  wire [1:0]  pending_slot,
    input  wire [31:0] pending_start,
    input  wire [7:0]  pending_frames,
    input  wire [4:0]  pending_bursts,
    output reg         pending_take,
    output reg         pending_drop,
    output reg         current_release,

    // Configuration and time
    input  wire [31:0] ingress_latency,
    input  wire [15:0] symbol_half,
    input  wire [10:0] preamble_mask,
    input  wire [31:0] timestamp_value,
    input  wire        timestamp_valid,

    // Lanes, lane n in slice n
    input  wire [1:0]  lane_sent,
    input  wire [1:0]  bank_hold,
    output reg  [1:0]  bin_valid,
    output wire [21:0] bin_index,
    output wire [31:0] bin_i,
    output wire [31:0] bin_q,
    output wire [5:0]  bin_role,
    output wire [7:0]  bin_bits,
    output wire [1:0]  bin_probe,
    output wire [1:0]  bin_write,
    output wire [1:0]  bin_negate,
    output wire [1:0]  bin_start,
    output wire [7:0]  bin_burst,

    // Events
    output reg         event_burst_valid,
    output reg  [8:0]  event_modem,
    output reg         event_probe,
    output reg  [3:0]  event_burst,
    output reg         event_frame_end,
    output reg         event_frame_start,
    output reg  [4:0]  event_frame_bursts,
    output reg         event_frozen,
    output wire [3:0]  event_frozen_burst,

    // Freeze and status
    input  wire        unfreeze,
    output reg         frozen,
    output wire        map_current,
    output wire        map_late,
    output reg  [1:0]  drop_count_increment
);

    // Registers read by the map RAM controls in cycle 0, and bin_valid, which the lanes
    // decode into bank controls, are reset synchronously.

    // Head fields
    wire        head_start = fifo_valid && fifo_entry[76];
    wire [9:0]  head_pair = fifo_entry[75:66];
    wire        head_even_valid = fifo_entry[65];
    wire        head_odd_valid = fifo_entry[64];

    // Compare the stamp with the oldest pending map every cycle
    reg  [31:0] stamp;
    reg  [31:0] offset;
    reg         late;
    reg         early;
    reg         stamp_valid;
    reg         offset_valid;
    reg         window_valid;
    reg  [1:0]  pending_age;

    wire [32:0] late_difference = {offset[31], offset} - {17'd0, symbol_half};
    wire [32:0] early_sum = {offset[31], offset} + {17'd0, symbol_half};

    always @(posedge clk) begin
        stamp <= timestamp_value - ingress_latency;
        offset <= stamp - pending_start;
        late <= !late_difference[32];
        early <= early_sum[32];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stamp_valid <= 1'b0;
            offset_valid <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            stamp_valid <= timestamp_valid;
            offset_valid <= stamp_valid;
            window_valid <= offset_valid;
        end
    end

    // Age of the pending map as seen here
    // A take or drop reaches the loader one cycle later and its new head one cycle after
    // that, so the window is current at age 3 and the pending fields from age 1.
    wire window_current = pending_valid && window_valid && (pending_age == 2'd3);
    wire window_settling = pending_valid && window_valid && (pending_age != 2'd3);
    wire pending_current = pending_valid && (pending_age != 2'd0);

    // Descriptor preload

    reg  [4:0] preload_count;
    reg        tag1_context;
    reg        tag1_descriptor;
    reg        tag2_context;
    reg        tag2_descriptor;
    reg  [3:0] tag1_row;
    reg  [3:0] tag2_row;
    reg        tag1_table;
    reg        tag2_table;

    wire       preload_want = pending_current && (preload_count != pending_bursts);
    wire       preload_done = pending_current && (preload_count == pending_bursts) && !tag1_descriptor && !tag2_descriptor;
    // Keep the idle address known, since the queue entry behind pending_slot has no reset
    wire [1:0] preload_slot = pending_slot & {2{pending_current}};
    wire [7:0] preload_address = {preload_slot, 6'd2 + {2'd0, preload_count[3:0]}};

    // Symbol start decision

    reg        current_valid;
    reg  [1:0] current_slot;
    reg  [7:0] current_frames;
    reg  [4:0] current_bursts;
    reg  [7:0] symbol;
    reg        table_select;
    reg  [3:0] credit_even;
    reg  [3:0] credit_odd;

    wire [7:0] symbol_next = symbol + 8'd1;
    wire       frame_continues = current_valid && (symbol_next != current_frames);
    wire       take_ready = head_start && window_current && !late && !early && preload_done;

    // Drop a late map at once
    // Drop it between symbols too, because the stamp only grows and the next symbol start would
    // find it late anyway. The next map's descriptors then load before that symbol starts.
    wire       decide_drop = window_current && late;

    wire       hold_start = head_start && (window_settling || (window_current && late) ||
                                           (window_current && !early && !preload_done));

    // Map, slot, symbol and table of the head pair
    wire       head_map = head_start ? (take_ready || frame_continues) : current_valid;
    wire [1:0] head_slot = take_ready ? pending_slot : current_slot;
    wire [7:0] head_symbol = take_ready ? 8'd0 : head_start ? symbol_next : symbol;
    wire       head_table = take_ready ? !table_select : table_select;

    // Issue when both lanes hold a credit
    wire       credits_ok = (credit_even != 4'd0) && (credit_odd != 4'd0);
    wire       issue = fifo_valid && !hold_start && credits_ok && (bank_hold == 2'b00);
    wire       decide_take = issue && take_ready;
    wire       frame_ends = issue && head_start && current_valid && (take_ready || !frame_continues);

    assign fifo_pop = issue;

    always @(posedge clk) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
            table_select <= 1'b0;
        end else if (issue && head_start) begin
            if (take_ready) begin
                current_valid <= 1'b1;
                table_select <= !table_select;
            end else if (!frame_continues) begin
                current_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue && head_start) begin
            if (take_ready) begin
                current_slot <= pending_slot;
                current_frames <= pending_frames;
                current_bursts <= pending_bursts;
                symbol <= 8'd0;
            end else begin
                symbol <= symbol_next;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pending_take <= 1'b0;
            pending_drop <= 1'b0;
            current_release <= 1'b0;
            pending_age <= 2'd0;
        end else begin
            pending_take <= decide_take;
            pending_drop <= decide_drop;
            current_release <= frame_ends;
            if (decide_take || decide_drop || !pending_valid) begin
                pending_age <= 2'd0;
            end else if (pending_age != 2'd3) begin
                pending_age <= pending_age + 2'd1;
            end
        end
    end

    assign map_current = current_valid;
    assign map_late = pending_drop;

    // Divide the minislot by six
    // m * 171 >> 10 equals m / 6 for every m below 256.
    wire [7:0]  minislot = head_pair[9:2];
    wire [15:0] minislot_scaled = minislot * 8'd171;
    wire [5:0]  context_word_index = minislot_scaled[15:10];
    wire [7:0]  lookup_address = {head_slot, 6'd18 + context_word_index};

    // Look up a context word only when the head needs a new one
    reg        cache_valid;
    reg  [7:0] cache_address;
    reg [31:0] cache_word;

    wire       cache_hit = cache_valid && (cache_address == lookup_address);
    wire       lookup = fifo_valid && !hold_start && head_map && !cache_hit;

    // Preload ahead of the loader's writes only while a map activation waits for it
    // Otherwise a map stream at full rate could hold the symbol start until the FIFO overflows.
    wire       preload_urgent = head_start && window_current && !late && !early && preload_want;
    wire       write_grant = !lookup && map_write_valid && !preload_urgent;
    wire       preload_read = !lookup && !write_grant && preload_want;

    assign map_ram_csb = !(lookup || map_write_valid || preload_want);
    assign map_ram_web = !write_grant;
    assign map_ram_wmask = 4'b1111;
    assign map_ram_addr = lookup ? lookup_address : write_grant ? map_write_address : preload_address;
    assign map_ram_din = map_write_data;

    // Tell the loader of its write one cycle later
    // The grant waits on the head's look-up, which starts at the FIFO across the die from the
    // loader. Registering it keeps that path out of the loader's buffer and queue.
    always @(posedge clk) begin
        if (!reset_n) begin
            map_write_done <= 1'b0;
        end else begin
            map_write_done <= write_grant;
        end
    end

    // Track reads in flight
    always @(posedge clk) begin
        if (!reset_n) begin
            tag1_context <= 1'b0;
            tag1_descriptor <= 1'b0;
            tag2_context <= 1'b0;
            tag2_descriptor <= 1'b0;
            cache_valid <= 1'b0;
            preload_count <= 5'd0;
        end else begin
            tag1_context <= lookup;
            tag1_descriptor <= preload_read;
            tag2_context <= tag1_context;
            tag2_descriptor <= tag1_descriptor;

            // Forget a cached word that the loader overwrites
            if (lookup) begin
                cache_valid <= 1'b1;
            end else if (write_grant && (map_write_address == cache_address)) begin
                cache_valid <= 1'b0;
            end

            // Restart the preload for each new pending map
            if (!pending_current) begin
                preload_count <= 5'd0;
            end else if (preload_read) begin
                preload_count <= preload_count + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        tag1_row <= preload_count[3:0];
        tag1_table <= !table_select;
        tag2_row <= tag1_row;
        tag2_table <= tag1_table;
        if (lookup) begin
            cache_address <= lookup_address;
        end
        if (tag2_context) begin
            cache_word <= map_ram_dout;
        end
    end

    // Cycle 1

    reg        stage1_valid;
    reg        stage1_start;
    reg        stage1_even_valid;
    reg        stage1_odd_valid;
    reg        stage1_map;
    reg        stage1_table;
    reg        stage1_frame_start;
    reg        stage1_frame_end;
    reg  [4:0] stage1_frame_bursts;
    reg  [9:0] stage1_pair;
    reg  [5:0] stage1_word;
    reg  [7:0] stage1_symbol;
    reg [63:0] stage1_samples;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
        end
    end

    always @(posedge clk) begin
        stage1_start <= head_start;
        stage1_even_valid <= head_even_valid;
        stage1_odd_valid <= head_odd_valid;
        stage1_map <= head_map;
        stage1_table <= head_table;
        stage1_frame_start <= decide_take;
        stage1_frame_end <= frame_ends;
        stage1_frame_bursts <= take_ready ? pending_bursts : current_bursts;
        stage1_pair <= head_pair;
        stage1_word <= context_word_index;
        stage1_symbol <= head_symbol;
        stage1_samples <= fifo_entry[63:0];
    end

    // Cycle 2

    reg        stage2_valid;
    reg        stage2_start;
    reg        stage2_even_valid;
    reg        stage2_odd_valid;
    reg        stage2_map;
    reg        stage2_table;
    reg        stage2_frame_start;
    reg        stage2_frame_end;
    reg  [4:0] stage2_frame_bursts;
    reg  [9:0] stage2_pair;
    reg  [2:0] stage2_field;
    reg        stage2_pilot_place;
    reg  [1:0] stage2_negate;
    reg        stage2_symbol_zero;
    reg        stage2_symbol_one;
    reg  [1:0] stage2_symbol_low;
    reg [63:0] stage2_samples;

    // Field of the minislot within its context word
    wire [7:0] field_difference = stage1_pair[9:2] - {stage1_word, 2'b00} - {1'b0, stage1_word, 1'b0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_start <= stage1_start;
        stage2_even_valid <= stage1_even_valid;
        stage2_odd_valid <= stage1_odd_valid;
        stage2_map <= stage1_map;
        stage2_table <= stage1_table;
        stage2_frame_start <= stage1_frame_start;
        stage2_frame_end <= stage1_frame_end;
        stage2_frame_bursts <= stage1_frame_bursts;
        stage2_pair <= stage1_pair;
        stage2_field <= field_difference[2:0];
        stage2_pilot_place <= stage1_pair[1:0] == 2'd0;
        stage2_negate[0] <= ^({stage1_pair, 1'b0} & preamble_mask);
        stage2_negate[1] <= ^({stage1_pair, 1'b1} & preamble_mask);
        stage2_symbol_zero <= stage1_symbol == 8'd0;
        stage2_symbol_one <= stage1_symbol == 8'd1;
        stage2_symbol_low <= stage1_symbol[1:0];
        stage2_samples <= stage1_samples;
    end

    // Context of the pair's minislot
    wire [31:0] context_word = tag2_context ? map_ram_dout : cache_word;
    reg  [4:0]  context_field;

    always @* begin
        case (stage2_field)
            3'd0:    context_field = context_word[4:0];
            3'd1:    context_field = context_word[9:5];
            3'd2:    context_field = context_word[14:10];
            3'd3:    context_field = context_word[19:15];
            3'd4:    context_field = context_word[24:20];
            default: context_field = context_word[29:25];
        endcase
    end

    wire       assigned = stage2_map && context_field[4];
    wire [3:0] burst = context_field[3:0];

    // Descriptor of the burst, from the table of the pair's map
    // The table keeps bit 14 of P only, since P is 1 or 2.
    wire [14:0] descriptor;

    descriptor_table u_descriptors (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (tag2_descriptor),
        .write_table  (tag2_table),
        .write_row    (tag2_row),
        .write_data   ({map_ram_dout[15:14], map_ram_dout[12:0]}),
        .read_table   (stage2_table),
        .read_row     (burst),
        .read_data    (descriptor)
    );

    wire [8:0]  modem = descriptor[8:0];
    wire [3:0]  bits = descriptor[12:9];
    wire        two_symbols = descriptor[13];
    wire        probe = descriptor[14];

    // Decide the roles
    wire       in_preamble = stage2_symbol_zero || (two_symbols && stage2_symbol_one);
    wire       final_preamble = two_symbols ? stage2_symbol_one : stage2_symbol_zero;
    wire       pilot_symbol = stage2_symbol_low == (two_symbols ? 2'd2 : 2'd1);
    wire [2:0] preamble_role = !two_symbols ? 3'd2 : stage2_symbol_zero ? 3'd3 : 3'd4;
    wire [2:0] even_role = in_preamble ? preamble_role : (pilot_symbol && stage2_pilot_place) ? 3'd1 : 3'd0;
    wire [2:0] odd_role = in_preamble ? preamble_role : 3'd0;

    // Keep or drop each bin
    wire [1:0] lane_kept = {stage2_valid && stage2_odd_valid && assigned, stage2_valid && stage2_even_valid && assigned};
    wire [1:0] lane_dropped = {stage2_valid && stage2_odd_valid && !assigned, stage2_valid && stage2_even_valid && !assigned};

    // Freeze after a probe's last final-preamble bin
    reg        probe_open;
    reg  [3:0] probe_burst;

    wire probe_final = assigned && probe && final_preamble;
    wire probe_continues = probe_final && (burst == probe_burst) && !stage2_start;
    wire freeze_begins = stage2_valid && probe_open && !probe_continues;
    wire frozen_now = frozen || freeze_begins;

    // frozen reaches ahb_irq on clk_fab, so it resets on a clock edge
    always @(posedge clk) begin
        if (!reset_n) begin
            probe_open <= 1'b0;
            frozen <= 1'b0;
        end else begin
            if (stage2_valid) begin
                probe_open <= probe_final;
            end
            frozen <= freeze_begins || (frozen && !unfreeze);
        end
    end

    always @(posedge clk) begin
        if (stage2_valid) begin
            probe_burst <= burst;
        end
    end

    // Find the first pair of each burst in a symbol
    reg        last_assigned;
    reg  [3:0] last_burst;

    wire burst_first = assigned && (stage2_start || !last_assigned || (last_burst != burst));

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_assigned <= 1'b0;
        end else if (stage2_valid) begin
            last_assigned <= assigned;
        end
    end

    always @(posedge clk) begin
        if (stage2_valid) begin
            last_burst <= burst;
        end
    end

    // Flag each lane's first word of a symbol
    reg  [1:0] start_wait;
    wire [1:0] start_open = {2{stage2_start}} | start_wait;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            start_wait <= 2'b00;
        end else if (stage2_valid) begin
            start_wait <= start_open & ~lane_kept;
        end
    end

    // Tagged bins

    reg  [9:0] lane_pair;
    reg [31:0] lane_i;
    reg [31:0] lane_q;
    reg  [2:0] lane_role_even;
    reg  [2:0] lane_role_odd;
    reg  [3:0] lane_bits;
    reg        lane_probe;
    reg        lane_write;
    reg  [1:0] lane_negate;
    reg  [1:0] lane_start;
    reg  [3:0] lane_burst;

    always @(posedge clk) begin
        if (!reset_n) begin
            bin_valid <= 2'b00;
        end else begin
            bin_valid <= lane_kept;
        end
    end

    always @(posedge clk) begin
        lane_pair <= stage2_pair;
        lane_i <= {stage2_samples[31:16], stage2_samples[63:48]};
        lane_q <= {stage2_samples[15:0], stage2_samples[47:32]};
        lane_role_even <= even_role;
        lane_role_odd <= odd_role;
        lane_bits <= bits;
        lane_probe <= probe;
        lane_write <= !frozen_now;
        lane_negate <= stage2_negate;
        lane_start <= start_open & lane_kept;
        lane_burst <= burst;
    end

    assign bin_index = {lane_pair, 1'b1, lane_pair, 1'b0};
    assign bin_i = lane_i;
    assign bin_q = lane_q;
    assign bin_role = {lane_role_odd, lane_role_even};
    assign bin_bits = {2{lane_bits}};
    assign bin_probe = {2{lane_probe}};
    assign bin_write = {2{lane_write}};
    assign bin_negate = lane_negate;
    assign bin_start = lane_start;
    assign bin_burst = {2{lane_burst}};

    // Count dropped bins
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drop_count_increment <= 2'd0;
        end else begin
            drop_count_increment <= {1'b0, lane_dropped[0]} + {1'b0, lane_dropped[1]};
        end
    end

    // Take a credit per bin issued, return it per bin dropped or sent
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credit_even <= 4'd10;
            credit_odd <= 4'd10;
        end else begin
            credit_even <= credit_even - {3'd0, issue && head_even_valid} + {3'd0, lane_dropped[0]} + {3'd0, lane_sent[0]};
            credit_odd <= credit_odd - {3'd0, issue && head_odd_valid} + {3'd0, lane_dropped[1]} + {3'd0, lane_sent[1]};
        end
    end

    // Delay the events to cycle 6
    wire [3:0]  flags_now = {stage2_valid && burst_first && final_preamble,
                             stage2_valid && stage2_frame_end,
                             stage2_valid && stage2_frame_start,
                             stage2_valid && assigned && frozen_now};
    wire [18:0] fields_now = {modem, probe, burst, stage2_frame_bursts};

    reg  [3:0]  flags_delay [0:2];
    reg  [18:0] fields_delay [0:2];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flags_delay[0] <= 4'd0;
            flags_delay[1] <= 4'd0;
            flags_delay[2] <= 4'd0;
            {event_burst_valid, event_frame_end, event_frame_start, event_frozen} <= 4'd0;
        end else begin
            flags_delay[0] <= flags_now;
            flags_delay[1] <= flags_delay[0];
            flags_delay[2] <= flags_delay[1];
            {event_burst_valid, event_frame_end, event_frame_start, event_frozen} <= flags_delay[2];
        end
    end

    always @(posedge clk) begin
        fields_delay[0] <= fields_now;
        fields_delay[1] <= fields_delay[0];
        fields_delay[2] <= fields_delay[1];
        {event_modem, event_probe, event_burst, event_frame_bursts} <= fields_delay[2];
    end

    assign event_frozen_burst = event_burst;

endmodule
