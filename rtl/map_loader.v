// Burst map loader

module map_loader (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        port_reset_n,
    input  wire        scan_en,
    input  wire        map_valid,
    input  wire [31:0] map_data,
    output reg         map_ready,
    output wire        map_write_valid,
    output wire [7:0]  map_write_address,
    output wire [31:0] map_write_data,
    input  wire        map_write_done,
    output wire        pending_valid,
    output wire [1:0]  pending_slot,
    output wire [31:0] pending_start,
    output wire [7:0]  pending_frames,
    output wire [4:0]  pending_bursts,
    input  wire        pending_take,
    input  wire        pending_drop,
    input  wire        current_release,
    output reg         map_rejected,
    output reg  [2:0]  pending_count
);

    localparam HEADER     = 3'd0;
    localparam HUNT       = 3'd1;
    localparam START      = 3'd2;
    localparam DESCRIPTOR = 3'd3;
    localparam CONTEXT    = 3'd4;
    localparam CHECK      = 3'd5;

    // Every register that reaches the map RAM controls (buffer, slots, queue) is reset
    // synchronously. map_ready takes the port reset, one edge ahead of that logic, so no word
    // is taken at the edge at which the loader enters reset.

    reg  [2:0]  state;
    reg  [5:0]  count;
    reg  [1:0]  slot;
    reg  [4:0]  bursts;
    reg  [7:0]  frames;
    reg  [31:0] start;
    reg  [31:0] parity;
    reg         error;
    reg         check_good;
    reg  [15:0] started;
    reg         last_assigned;
    reg  [3:0]  last_burst;
    reg  [3:0]  busy;
    reg         current_valid;
    reg  [1:0]  current_slot;

    wire accept = map_valid && map_ready;

    // Check a header
    wire [4:0] word_bursts = map_data[20:16];
    wire [7:0] word_frames = map_data[15:8];
    wire       marker = map_data[31:24] == 8'hA5;
    wire       header_good = marker && (map_data[23:21] == 3'd0) && (map_data[7:0] == 8'd0) &&
                             (word_bursts != 5'd0) && (word_bursts <= 5'd16) && (word_frames != 8'd0);

    // Check a descriptor
    wire [3:0] word_bits = map_data[12:9];
    wire [1:0] word_preamble = map_data[14:13];
    wire       descriptor_good = (map_data[31:16] == 16'd0) && (word_bits != 4'd0) && (word_bits <= 4'd12) &&
                                 (word_preamble != 2'd0) && (word_preamble != 2'd3);

    // Check a context word
    // Word 42 holds minislots 252 to 255 only, so its two upper fields are reserved.
    wire        final_context = count == 6'd42;
    wire        reserved_bad = (map_data[31:30] != 2'd0) || (final_context && (map_data[29:20] != 10'd0));
    reg  [5:0]  assigned;
    reg  [23:0] burst;
    reg         range_bad;
    reg         run_bad;
    reg  [15:0] seen;
    reg  [15:0] run_start;
    reg         previous_assigned;
    reg  [3:0]  previous_burst;
    integer field;

    always @* begin
        range_bad = 1'b0;
        run_bad = 1'b0;
        seen = started;
        previous_assigned = last_assigned;
        previous_burst = last_burst;
        for (field = 0; field < 6; field = field + 1) begin
            assigned[field] = map_data[5*field+4] && !(final_context && field >= 4);
            burst[4*field +: 4] = map_data[5*field +: 4];

            // Burst number within the map
            if (assigned[field] && ({1'b0, burst[4*field +: 4]} >= bursts)) begin
                range_bad = 1'b1;
            end

            // A burst may start one run only
            run_start = 16'd0;
            if (assigned[field] && !(previous_assigned && (previous_burst == burst[4*field +: 4]))) begin
                run_start[burst[4*field +: 4]] = 1'b1;
            end
            if ((run_start & seen) != 16'd0) begin
                run_bad = 1'b1;
            end
            seen = seen | run_start;

            previous_assigned = assigned[field];
            previous_burst = burst[4*field +: 4];
        end
    end

    // Pick the lowest free slot
    wire [1:0] free_slot = !busy[0] ? 2'd0 : !busy[1] ? 2'd1 : !busy[2] ? 2'd2 : 2'd3;

    // Word stream

    wire       header_state = (state == HEADER) || (state == HUNT);
    wire       header_taken = accept && header_state && header_good;
    wire       header_bad = accept && header_state && !header_good && ((state == HEADER) || marker);
    wire       store = header_taken || (accept && !header_state);
    wire       last_descriptor = count == {1'b0, bursts - 5'd1};

    // Offset of the word within its slot
    reg  [5:0] offset;
    always @* begin
        case (state)
            START:      offset = 6'd1;
            DESCRIPTOR: offset = 6'd2 + count;
            CONTEXT:    offset = 6'd18 + count;
            CHECK:      offset = 6'd61;
            default:    offset = 6'd0;
        endcase
    end

    wire [1:0] store_slot = header_state ? free_slot : slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= HEADER;
            count <= 6'd0;
        end else if (accept) begin
            case (state)
                HEADER, HUNT: begin
                    if (header_good) begin
                        state <= START;
                    end else if (header_bad) begin
                        state <= HUNT;
                    end
                end
                START: begin
                    state <= DESCRIPTOR;
                    count <= 6'd0;
                end
                DESCRIPTOR: begin
                    if (last_descriptor) begin
                        state <= CONTEXT;
                        count <= 6'd0;
                    end else begin
                        count <= count + 6'd1;
                    end
                end
                CONTEXT: begin
                    if (final_context) begin
                        state <= CHECK;
                    end
                    count <= count + 6'd1;
                end
                default: begin
                    state <= HEADER;
                end
            endcase
        end
    end

    // Latch the header fields
    always @(posedge clk) begin
        if (header_taken) begin
            slot <= free_slot;
            bursts <= word_bursts;
            frames <= word_frames;
        end
    end

    // Latch the start time
    // It loads once a map, so it sits behind a clock gate.
    wire start_clock;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (accept && (state == START)),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
    );

    always @(posedge start_clock) begin
        start <= map_data;
    end

    // Accumulate the checks
    always @(posedge clk) begin
        if (header_taken) begin
            parity <= map_data;
            error <= 1'b0;
            started <= 16'd0;
            last_assigned <= 1'b0;
        end else if (accept && !header_state) begin
            parity <= parity ^ map_data;
            if (state == DESCRIPTOR) begin
                error <= error || !descriptor_good;
            end
            if (state == CONTEXT) begin
                error <= error || reserved_bad || range_bad || run_bad;
                started <= seen;
                last_assigned <= assigned[5];
                last_burst <= burst[23:20];
            end
            if (state == CHECK) begin
                check_good <= !error && (map_data == parity);
            end
        end
    end

    // Four words, head in entry 0
    reg  [3:0]  buffer_valid;
    reg  [3:0]  buffer_last;
    reg  [7:0]  buffer_address [0:3];
    reg  [31:0] buffer_data [0:3];

    // A word leaves the buffer one cycle after its write, from the classifier's registered
    // report. The word behind it is offered meanwhile, which keeps one write a cycle.
    wire        buffer_pop = map_write_done;
    wire [3:0]  buffer_kept = buffer_pop ? {1'b0, buffer_valid[3:1]} : buffer_valid;
    wire [3:0]  buffer_target = store ? (~buffer_kept & {buffer_kept[2:0], 1'b1}) : 4'd0;
    wire [3:0]  buffer_valid_next = buffer_kept | buffer_target;
    wire [3:0]  buffer_last_next = (buffer_pop ? {1'b0, buffer_last[3:1]} : buffer_last) | (buffer_target & {4{state == CHECK}});
    wire        complete = buffer_pop && buffer_last[0];

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_valid <= 4'd0;
            buffer_last <= 4'd0;
        end else begin
            buffer_valid <= buffer_valid_next;
            buffer_last <= buffer_last_next & buffer_valid_next;
        end
    end

    integer word;
    always @(posedge clk) begin
        for (word = 0; word < 4; word = word + 1) begin
            if (buffer_target[word]) begin
                buffer_address[word] <= {store_slot, offset};
                buffer_data[word] <= map_data;
            end else if (buffer_pop && (word < 3)) begin
                buffer_address[word] <= buffer_address[(word + 1) % 4];
                buffer_data[word] <= buffer_data[(word + 1) % 4];
            end
        end
    end

    assign map_write_valid = map_write_done ? buffer_valid[1] : buffer_valid[0];
    assign map_write_address = map_write_done ? buffer_address[1] : buffer_address[0];
    assign map_write_data = map_write_done ? buffer_data[1] : buffer_data[0];

    // Queue of complete maps, oldest in entry 0
    reg  [3:0]  queue_valid;
    wire        queue_pop = queue_valid[0] && (pending_take || pending_drop);
    wire        queue_push = complete && check_good;
    wire [3:0]  queue_kept = queue_pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    wire [3:0]  queue_target = queue_push ? (~queue_kept & {queue_kept[2:0], 1'b1}) : 4'd0;
    wire [3:0]  queue_valid_next = queue_kept | queue_target;
    wire [187:0] queue_entries;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : queue_block
            wire        entry_clock;
            reg  [46:0] entry;
            wire [46:0] entry_above;

            if (position < 3) begin : above
                assign entry_above = queue_entries[47*(position+1) +: 47];
            end else begin : top
                assign entry_above = entry;
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (queue_target[position] || (queue_pop && queue_valid[(position + 1) % 4] && (position < 3))),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= queue_target[position] ? {slot, start, frames, bursts} : entry_above;
            end

            assign queue_entries[47*position +: 47] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_valid <= 4'd0;
        end else begin
            queue_valid <= queue_valid_next;
        end
    end

    assign pending_valid = queue_valid[0];
    assign {pending_slot, pending_start, pending_frames, pending_bursts} = queue_entries[46:0];

    // Track slot use
    reg  [3:0] busy_next;
    always @* begin
        busy_next = busy;
        if (header_taken) begin
            busy_next[free_slot] = 1'b1;
        end
        if (complete && !check_good) begin
            busy_next[slot] = 1'b0;
        end
        if (pending_drop && queue_valid[0]) begin
            busy_next[pending_slot] = 1'b0;
        end
        if (current_release && current_valid) begin
            busy_next[current_slot] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 4'd0;
            current_valid <= 1'b0;
            current_slot <= 2'd0;
            pending_count <= 3'd0;
            map_rejected <= 1'b0;
        end else begin
            busy <= busy_next;
            if (pending_take && queue_valid[0]) begin
                current_valid <= 1'b1;
                current_slot <= pending_slot;
            end else if (current_release) begin
                current_valid <= 1'b0;
            end
            pending_count <= {2'd0, queue_valid_next[0]} + {2'd0, queue_valid_next[1]} +
                             {2'd0, queue_valid_next[2]} + {2'd0, queue_valid_next[3]};
            map_rejected <= header_bad || (complete && !check_good);
        end
    end

    // Accept a header only into a free slot, and only once the last map is written
    wire       word_next_is_header = header_state ? !header_taken : (accept && (state == CHECK));
    wire       ready_next = !buffer_valid_next[3] &&
                            (!word_next_is_header || ((busy_next != 4'b1111) && (buffer_last_next == 4'd0)));

    always @(posedge clk) begin
        if (!port_reset_n) begin
            map_ready <= 1'b0;
        end else begin
            map_ready <= ready_next;
        end
    end

endmodule
