// The histogram bank counts the ToT events of one sensor row in a two-port SRAM. Each pixel's
// events wait in a two-entry queue, and a round-robin arbiter issues one request per cycle, a
// queued event or the APB histogram read, into a read-modify-write loop around the SRAM. We
// forward every increment still in flight from the write register and two delayed copies, so
// events on one word that follow each other closely all add up. A clear closes intake, flushes
// the queues, lets the pipeline empty and then writes zero to every word.

module trg_hist_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [7:0]  tot_valid,
    input  logic [47:0] tot_value,
    input  logic        intake_close,
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [13:0] bus_address,
    input  logic [31:0] bus_wdata,
    output logic        response_valid,
    output logic [31:0] response_rdata,
    output logic        response_error,
    output logic        clock_request,
    output logic        idle
);

    localparam logic [9:0] REGISTER_BLOCK = 10'h040 + 10'(BANK);
    localparam logic [3:0] HISTOGRAM_BLOCK = 4'h8 + 4'(BANK);

    localparam logic [1:0] BANK_STATUS = 2'd0;
    localparam logic [1:0] BANK_LOST = 2'd1;
    localparam logic [1:0] BANK_SKIPPED = 2'd2;
    localparam logic [1:0] BANK_CLEAR = 2'd3;

    // the clear walk starts at 508 so that the first four steps are the pipeline wait
    localparam logic [8:0] CLEAR_FIRST_STEP = 9'h1FC;

    // address decode
    logic       register_hit;
    logic       histogram_hit;
    logic [1:0] register_offset;

    assign register_hit = bus_address[13:4] == REGISTER_BLOCK;
    assign histogram_hit = bus_address[13:10] == HISTOGRAM_BLOCK;
    assign register_offset = bus_address[3:2];

    // Address, write and data stay stable until the response, so the request is
    // registered once and decoded again from the bus in the following cycle.
    logic request_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= bus_request && (register_hit || histogram_hit);
        end
    end

    logic register_access;
    logic histogram_read_request;
    logic immediate_response;
    logic immediate_error;
    logic lost_clear;
    logic skipped_clear;
    logic clear_write;

    assign register_access = request_pending && register_hit;
    assign histogram_read_request = request_pending && histogram_hit && !bus_write;
    assign immediate_response = request_pending && !histogram_read_request;
    assign immediate_error = request_pending && bus_write && (histogram_hit || register_offset == BANK_STATUS);
    assign lost_clear = register_access && bus_write && register_offset == BANK_LOST;
    assign skipped_clear = register_access && bus_write && register_offset == BANK_SKIPPED;
    assign clear_write = register_access && bus_write && register_offset == BANK_CLEAR && bus_wdata[0];

    // clear sequence
    logic       clear_active;
    logic [8:0] clear_step;
    logic       clear_start;
    logic       walking;

    assign clear_start = clear_write && !clear_active;
    assign walking = clear_active && !clear_step[8];

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_active <= 1'b0;
            clear_step <= 9'd0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_step <= CLEAR_FIRST_STEP;
        end else if (clear_active) begin
            clear_active <= clear_step != 9'd255;
            clear_step <= clear_step + 9'd1;
        end
    end

    // intake and pixel queues
    logic       intake_open;
    logic [7:0] queue_push;
    logic [7:0] queue_pop;
    logic [7:0] queue_empty;
    logic [7:0] queue_full;
    logic [4:0] head_bin [8];

    assign intake_open = !intake_close && !clear_active && !clear_start;
    assign queue_push = tot_valid & {8{intake_open}};

    for (genvar p = 0; p < 8; p++) begin : g_queue
        trg_hist_queue u_queue (
            .clk      (clk),
            .reset    (reset),
            .flush    (clear_start),
            .push     (queue_push[p]),
            .push_bin (tot_value[6*p+1 +: 5]),
            .pop      (queue_pop[p]),
            .head_bin (head_bin[p]),
            .empty    (queue_empty[p]),
            .full     (queue_full[p])
        );
    end

    // loss and skip events of this cycle
    // The counts are added as a balanced tree, with the late clear and intake terms last.
    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [1:0] pairs [4];
        logic [2:0] quads [2];
        for (int i = 0; i < 4; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
            quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
        end
        return 4'(quads[0]) + 4'(quads[1]);
    endfunction

    logic [3:0] arrivals;
    logic [4:0] queued;
    logic [3:0] lost_now;
    logic [4:0] skipped_now;

    assign arrivals = count_ones(tot_valid);
    assign queued = 5'(count_ones(~queue_empty)) + 5'(count_ones(queue_full));
    assign lost_now = count_ones(queue_push & queue_full & ~queue_pop);
    assign skipped_now = (intake_open ? 5'd0 : 5'(arrivals)) + (clear_start ? queued : 5'd0);

    // BANK_LOST and BANK_SKIPPED
    // The events of one cycle are counted a cycle later. A clearing write keeps those
    // pending, so an event is never dropped from the count by the write that meets it.
    logic [3:0]  lost_pending;
    logic [4:0]  skipped_pending;
    logic [31:0] lost_count;
    logic [31:0] skipped_count;

    // The upper bits are incremented ahead of the low add, so only a five-bit carry
    // decides between them.
    function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [4:0] amount);
        logic [5:0]  low;
        logic [26:0] high_next;
        low = {1'b0, count[4:0]} + {1'b0, amount};
        high_next = count[31:5] + 27'd1;
        if (!low[5]) begin
            return {count[31:5], low[4:0]};
        end else if (&count[31:5]) begin
            return {32{1'b1}};
        end else begin
            return {high_next, low[4:0]};
        end
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            lost_pending <= 4'd0;
            skipped_pending <= 5'd0;
            lost_count <= 32'd0;
            skipped_count <= 32'd0;
        end else begin
            lost_pending <= lost_now;
            skipped_pending <= skipped_now;

            if (lost_clear) begin
                lost_count <= 32'(lost_pending);
            end else begin
                lost_count <= add_saturating(lost_count, 5'(lost_pending));
            end

            if (skipped_clear) begin
                skipped_count <= 32'(skipped_pending);
            end else begin
                skipped_count <= add_saturating(skipped_count, skipped_pending);
            end
        end
    end

    // histogram read waiting for its slot
    logic read_waiting;
    logic read_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_waiting <= 1'b0;
        end else if (histogram_read_request) begin
            read_waiting <= 1'b1;
        end else if (read_grant) begin
            read_waiting <= 1'b0;
        end
    end

    // round-robin arbiter, read as requester 8
    logic [8:0] requests;
    logic [8:0] masked_requests;
    logic [8:0] grant;
    logic [8:0] priority_mask;
    logic       issue_allowed;

    assign requests = {read_waiting, ~queue_empty};
    assign masked_requests = requests & priority_mask;
    assign issue_allowed = !clear_active && !clear_start;

    always_comb begin
        if (!issue_allowed) begin
            grant = 9'd0;
        end else if (masked_requests != 9'd0) begin
            grant = masked_requests & (~masked_requests + 9'd1);
        end else begin
            grant = requests & (~requests + 9'd1);
        end
    end

    assign queue_pop = grant[7:0];
    assign read_grant = grant[8];

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= {9{1'b1}};
        end else if (grant != 9'd0) begin
            priority_mask <= ~(grant | (grant - 9'd1));
        end
    end

    // word address of the granted request
    logic [7:0] issue_address;

    always_comb begin
        issue_address = {8{read_grant}} & bus_address[9:2];
        for (int p = 0; p < 8; p++) begin
            issue_address = issue_address | ({8{grant[p]}} & {3'(p), head_bin[p]});
        end
    end

    // pipeline registers
    logic        valid1;
    logic        read1;
    logic [7:0]  address1;
    logic        read_enable1;
    logic        valid2;
    logic        read2;
    logic [7:0]  address2;
    logic        valid3;
    logic        read3;
    logic [7:0]  address3;
    logic [31:0] memory_count;
    logic        select_write;
    logic        select_copy1;
    logic        select_copy2;
    logic        select_memory;
    logic        select_older;
    logic        write_enable;
    logic        write_forward;
    logic [7:0]  write_address;
    logic [31:0] write_count;
    logic        copy1_valid;
    logic [7:0]  copy1_address;
    logic [31:0] copy1_count;
    logic [31:0] copy2_count;
    logic [31:0] ram_read_data;
    logic        increment3;

    assign increment3 = valid3 && !read3;

    // Stage 1 drives port A. The increment issued three cycles earlier writes its word on the
    // edge that samples this read, so a read of that word is suppressed and the count comes
    // from the oldest forwarding copy instead.
    logic read_collision;

    assign read_collision = increment3 && address3 == issue_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid1 <= 1'b0;
            read_enable1 <= 1'b0;
        end else begin
            valid1 <= grant != 9'd0;
            read_enable1 <= grant != 9'd0 && !read_collision;
        end
        read1 <= read_grant;
        address1 <= issue_address;
    end

    // stage 2, SRAM read
    always_ff @(posedge clk) begin
        if (reset) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
        read2 <= read1;
        address2 <= address1;
    end

    // Stage 3 captures A_DOUT and the forwarding choice. On the edge that loads stage 3, the
    // old stage 3 moves to the write register and the write register to the first copy, so
    // comparing against those now gives the matches of the next cycle.
    logic match_write;
    logic match_copy1;
    logic match_copy2;

    assign match_write = increment3 && address3 == address2;
    assign match_copy1 = write_forward && write_address == address2;
    assign match_copy2 = copy1_valid && copy1_address == address2;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
        read3 <= read2;
        address3 <= address2;
        memory_count <= ram_read_data;
        select_write <= valid2 && match_write;
        select_copy1 <= valid2 && !match_write && match_copy1;
        select_copy2 <= valid2 && !match_write && !match_copy1 && match_copy2;
        select_memory <= valid2 && !match_write && !match_copy1 && !match_copy2;
        select_older <= valid2 && !match_write;
    end

    // count selection and saturating increment
    // Only the write register's own increment sits in the loop, ahead of a two-way select.
    // The older sources share one incrementer behind their own select, which adds nothing
    // when no source is selected, so an empty slot yields zero for the clear walk.
    // The carries are written as a prefix AND tree of five levels, so that synthesis starts
    // the loop from a shallow structure rather than a ripple chain.
    function automatic logic [31:0] increment_saturating(input logic [31:0] count, input logic enable);
        logic [31:0] ones_below;
        ones_below = count;
        for (int span = 1; span < 32; span = span * 2) begin
            ones_below = ones_below & ((ones_below << span) | ((32'd1 << span) - 32'd1));
        end
        return (count ^ ({ones_below[30:0], 1'b1} & {32{enable}})) | {32{ones_below[31]}};
    endfunction

    logic [31:0] older_count;
    logic [31:0] older_next;
    logic [31:0] write_next;
    logic [31:0] next_count;
    logic [31:0] current_count;

    assign older_count = ({32{select_copy1}} & copy1_count)
                       | ({32{select_copy2}} & copy2_count)
                       | ({32{select_memory}} & memory_count);
    assign older_next = increment_saturating(older_count, select_older);
    assign write_next = increment_saturating(write_count, 1'b1);

    assign next_count = select_write ? write_next : older_next;
    assign current_count = select_write ? write_count : older_count;

    // Write register, driving port B. The clear walk writes zero through it because every
    // select is low while the pipeline is empty. Walk entries are never forwarded, so the
    // increments from before the clear drop out of the copies in the first walk cycles.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= 1'b0;
            write_forward <= 1'b0;
            copy1_valid <= 1'b0;
        end else begin
            write_enable <= walking || increment3;
            write_forward <= increment3;
            copy1_valid <= write_forward;
        end
        write_address <= walking ? clear_step[7:0] : address3;
        write_count <= next_count;
        copy1_address <= write_address;
        copy1_count <= write_count;
        copy2_count <= copy1_count;
    end

    trg_hist_ram u_ram (
        .clk           (clk),
        .read_enable   (read_enable1),
        .read_address  (address1),
        .read_data     (ram_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_count)
    );

    // register read data
    logic [31:0] register_rdata;

    always_comb begin
        case (register_offset)
            BANK_STATUS: register_rdata = {30'd0, clear_active, !clear_active && !intake_close};
            BANK_LOST: register_rdata = lost_count;
            BANK_SKIPPED: register_rdata = skipped_count;
            default: register_rdata = 32'd0;
        endcase
    end

    // response, zero while not answering
    logic histogram_done;

    assign histogram_done = valid3 && read3;

    always_ff @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            response_rdata <= 32'd0;
        end else begin
            response_valid <= immediate_response || histogram_done;
            response_error <= immediate_error;
            response_rdata <= ({32{immediate_response && !bus_write}} & register_rdata)
                            | ({32{histogram_done}} & current_count);
        end
    end

    // clock gate request and drain status
    logic busy;

    assign busy = request_pending || read_waiting || clear_active || (queue_empty != 8'hFF)
               || valid1 || valid2 || valid3 || write_enable;
    assign idle = !busy;
    assign clock_request = busy || (tot_valid != 8'd0) || (bus_request && (register_hit || histogram_hit))
                        || response_valid || (lost_pending != 4'd0) || (skipped_pending != 5'd0);

    // forwarding invariants
    assert property (@(posedge clk) disable iff (reset)
        !valid3 || select_write == (write_forward && write_address == address3));
    assert property (@(posedge clk) disable iff (reset)
        !valid3 || (select_write || select_copy1) == ((write_forward && write_address == address3)
                                                     || (copy1_valid && copy1_address == address3)));
    assert property (@(posedge clk) disable iff (reset)
        !valid3 || 3'(select_write) + 3'(select_copy1) + 3'(select_copy2) + 3'(select_memory) == 3'd1);
    assert property (@(posedge clk) disable iff (reset) !walking || !(valid1 || valid2 || valid3));
    assert property (@(posedge clk) disable iff (reset) !(immediate_response && histogram_done));

endmodule
