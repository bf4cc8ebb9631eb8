// LLR weighting path

module clid_llr (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         fabric_reset,
    input  logic         scan_en,
    input  logic         core_ready,
    input  logic         s_llr_tvalid,
    output logic         s_llr_tready,
    input  logic [255:0] s_llr_tdata,
    input  logic [11:0]  s_llr_tuser,
    input  logic         s_llr_tlast,
    input  logic         s_harq_tvalid,
    output logic         s_harq_tready,
    input  logic [255:0] s_harq_tdata,
    input  logic [11:0]  s_harq_tuser,
    output logic         m_harq_tvalid,
    input  logic         m_harq_tready,
    output logic [255:0] m_harq_tdata,
    output logic [11:0]  m_harq_tuser,
    output logic         m_harq_tlast,
    input  logic         start_valid,
    input  logic [11:0]  start_tag,
    input  logic         group_start,
    input  logic [11:0]  group_start_tag,
    input  logic         weight_valid,
    input  logic [11:0]  weight_tag,
    input  logic [3:0]   weight_value,
    output logic         wake,
    output logic         count_late,
    output logic         count_weight_drop,
    output logic         count_llr_discard,
    output logic         count_harq_discard
);

    localparam int SEGMENTS = 8;
    localparam int WEIGHTS = 8;
    localparam int INFLIGHT = 16;
    localparam int RECENT = 4;
    localparam int NOTES = 4;

    // Multiply one LLR by its weight
    function automatic logic [9:0] multiply_lane(input logic signed [7:0] llr, input logic [3:0] weight);
        logic signed [11:0] product;
        product = llr * signed'({1'b0, weight});
        return product[11:2];
    endfunction

    // Round the product to an LLR and add the old LLR
    function automatic logic [7:0] combine_lane(input logic [9:0] product, input logic signed [7:0] old_llr);
        logic signed [9:0] rounded;
        logic signed [7:0] scaled;
        logic signed [8:0] sum;
        logic [7:0] result;
        rounded = {product[9], product[9:1]} + {9'd0, product[0]};
        if (rounded > 10'sd127) begin
            scaled = 8'sd127;
        end else if (rounded < -10'sd128) begin
            scaled = -8'sd128;
        end else begin
            scaled = rounded[7:0];
        end
        sum = old_llr + scaled;
        if (sum > 9'sd127) begin
            result = 8'h7f;
        end else if (sum < -9'sd128) begin
            result = 8'h80;
        end else begin
            result = sum[7:0];
        end
        return result;
    endfunction

    logic fire;
    logic release_last;
    logic [3:0] release_weight;
    logic match_any;
    logic harq_discard;
    logic weight_drop;
    logic llr_discard;
    logic llr_skid_enter;
    logic llr_noted;
    logic [11:0] head_tag;
    logic head_valid;

    // Register the LLR port

    logic llr_port_clock;
    logic llr_port_enable;
    logic llr_port_valid;
    logic llr_port_valid_next;
    logic [255:0] llr_port_data;
    logic [11:0] llr_port_tag;
    logic llr_port_last;
    logic llr_port_leave;
    logic llr_ready;
    logic llr_ready_next;
    logic llr_take;

    // Gate the port register off the trunk
    assign llr_port_enable = s_llr_tvalid | llr_port_valid | rst;

    clid_icg u_llr_port_gate (
        .clk         (clk),
        .enable      (llr_port_enable),
        .test_enable (scan_en),
        .gated_clk   (llr_port_clock)
    );

    assign s_llr_tready = llr_ready;
    assign llr_take = s_llr_tvalid & s_llr_tready;
    assign llr_port_valid_next = llr_take | (llr_port_valid & ~llr_port_leave);

    // Keep a beat taken at the edge at which the reset takes effect, for its note
    always_ff @(posedge llr_port_clock) begin
        if (rst & ~llr_take) begin
            llr_port_valid <= 1'b0;
        end else begin
            llr_port_valid <= llr_port_valid_next;
        end
    end

    // Load on ready alone, since the register always empties in a ready cycle
    always_ff @(posedge llr_port_clock) begin
        if (s_llr_tready) begin
            llr_port_data <= s_llr_tdata;
            llr_port_tag <= s_llr_tuser;
            llr_port_last <= s_llr_tlast;
        end
    end

    // Discard after reset

    logic [11:0] recent_tag [RECENT];
    logic [RECENT-1:0] recent_valid;
    logic llr_started;
    logic discard_armed;
    logic discard_note_valid;
    logic [11:0] discard_note_tag;

    // Note the latest group starts at the IQ port
    // A beat arrives at most three groups after its own, so four starts and
    // the one in the port register cover every group that a beat can belong to.
    always_ff @(posedge gclk) begin
        if (rst) begin
            recent_valid <= '0;
        end else if (group_start) begin
            recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
        end
    end

    always_ff @(posedge gclk) begin
        if (group_start) begin
            recent_tag[0] <= group_start_tag;
            for (int i = 1; i < RECENT; i++) begin
                recent_tag[i] <= recent_tag[i - 1];
            end
        end
    end

    always_comb begin
        llr_started = group_start & group_start_tag == llr_port_tag;
        for (int i = 0; i < RECENT; i++) begin
            llr_started = llr_started | (recent_valid[i] & recent_tag[i] == llr_port_tag);
        end
    end

    // Drop beats of noted or unstarted groups until the first kept beat
    assign llr_discard = llr_port_valid & discard_armed & (llr_noted | ~llr_started);

    always_ff @(posedge gclk) begin
        if (rst) begin
            discard_armed <= 1'b1;
        end else if (llr_skid_enter) begin
            discard_armed <= 1'b0;
        end
    end

    // Note the latest discarded beat until the first kept beat
    // A group whose first beats after the clear came ahead of its restart
    // would otherwise pair its later beats with the old LLRs of those. The note
    // takes no reset, so that it outlasts a further reset before a kept beat.
    always_ff @(posedge gclk) begin
        if (rst & fabric_reset) begin
            discard_note_valid <= 1'b0;
        end else if (llr_discard) begin
            discard_note_valid <= 1'b1;
            discard_note_tag <= llr_port_tag;
        end else if (llr_skid_enter) begin
            discard_note_valid <= 1'b0;
        end
    end

    // Buffer LLR beats before the hold buffer

    logic [1:0] llr_skid_valid;
    logic [1:0] llr_skid_kept;
    logic [1:0] llr_skid_valid_next;
    logic [255:0] llr_skid_data0;
    logic [255:0] llr_skid_data1;
    logic hold_write;
    logic hold_full;
    logic hold_empty;

    assign hold_write = llr_skid_valid[0] & ~hold_full;
    assign llr_skid_kept = hold_write ? {1'b0, llr_skid_valid[1]} : llr_skid_valid;
    assign llr_skid_enter = llr_port_valid & ~llr_discard & ~llr_skid_kept[1];
    assign llr_port_leave = llr_discard | llr_skid_enter;
    assign llr_skid_valid_next = llr_skid_kept | {llr_skid_enter & llr_skid_kept[0], llr_skid_enter & ~llr_skid_kept[0]};

    always_ff @(posedge gclk) begin
        if (rst) begin
            llr_skid_valid <= 2'b00;
        end else begin
            llr_skid_valid <= llr_skid_valid_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (hold_write & llr_skid_valid[1]) begin
            llr_skid_data0 <= llr_skid_data1;
        end else if (llr_skid_enter & ~llr_skid_kept[0]) begin
            llr_skid_data0 <= llr_port_data;
        end
    end

    always_ff @(posedge gclk) begin
        if (llr_skid_enter & llr_skid_kept[0]) begin
            llr_skid_data1 <= llr_port_data;
        end
    end

    // Hold the beats in four macros

    logic [7:0] hold_write_pointer;
    logic [7:0] hold_read_pointer;
    logic [7:0] hold_count;
    logic hold_read;
    logic read_pending;
    logic [255:0] hold_read_data;

    // Count with one wrap bit, so 128 held entries read as full
    assign hold_count = hold_write_pointer - hold_read_pointer;
    assign hold_full = hold_count[7];
    assign hold_empty = hold_count == 8'd0;

    always_ff @(posedge gclk) begin
        if (rst) begin
            hold_write_pointer <= 8'd0;
            hold_read_pointer <= 8'd0;
            read_pending <= 1'b0;
        end else begin
            hold_write_pointer <= hold_write_pointer + {7'd0, hold_write};
            hold_read_pointer <= hold_read_pointer + {7'd0, hold_read};
            read_pending <= hold_read;
        end
    end

    // Split lanes over four macros
    generate
        for (genvar k = 0; k < 4; k++) begin : gen_hold
            clid_sram_2p u_hold (
                .read_clk      (gclk),
                .write_clk     (gclk),
                .read_enable   (hold_read),
                .read_address  (hold_read_pointer[6:0]),
                .read_data     (hold_read_data[64*k +: 64]),
                .write_enable  (hold_write),
                .write_address (hold_write_pointer[6:0]),
                .write_data    (llr_skid_data0[64*k +: 64])
            );
        end
    endgenerate

    // Prefetch the two oldest beats

    logic [1:0] prefetch_valid;
    logic [1:0] prefetch_kept;
    logic [255:0] prefetch_data0;
    logic [255:0] prefetch_data1;

    assign prefetch_kept = fire ? {1'b0, prefetch_valid[1]} : prefetch_valid;

    // Read only while the read in flight will find room
    assign hold_read = ~hold_empty & ~prefetch_kept[1] & ~(prefetch_kept[0] & read_pending);

    always_ff @(posedge gclk) begin
        if (rst) begin
            prefetch_valid <= 2'b00;
        end else begin
            prefetch_valid <= prefetch_kept | {read_pending & prefetch_kept[0], read_pending & ~prefetch_kept[0]};
        end
    end

    always_ff @(posedge gclk) begin
        if (fire & prefetch_valid[1]) begin
            prefetch_data0 <= prefetch_data1;
        end else if (read_pending & ~prefetch_kept[0]) begin
            prefetch_data0 <= hold_read_data;
        end
    end

    always_ff @(posedge gclk) begin
        if (read_pending & prefetch_kept[0]) begin
            prefetch_data1 <= hold_read_data;
        end
    end

    // Track runs of one tag

    logic [11:0] segment_tag [SEGMENTS];
    logic [7:0] segment_count [SEGMENTS];
    logic [SEGMENTS-1:0] segment_last;
    logic [SEGMENTS-1:0] segment_valid;
    logic [11:0] segment_tag_next [SEGMENTS];
    logic [7:0] segment_count_next [SEGMENTS];
    logic [SEGMENTS-1:0] segment_last_next;
    logic [SEGMENTS-1:0] segment_valid_next;
    logic [11:0] tail_tag;
    logic tail_last;
    logic [SEGMENTS-1:0] tail_select;
    logic [SEGMENTS-1:0] free_select;
    logic segment_join;
    logic segment_drop;

    assign head_valid = segment_valid[0];
    assign head_tag = segment_tag[0];
    assign release_last = segment_last[0] & segment_count[0] == 8'd1;

    // Find the newest segment
    always_comb begin
        tail_tag = 12'd0;
        tail_last = 1'b0;
        for (int i = 0; i < SEGMENTS; i++) begin
            tail_select[i] = segment_valid[i] & (i == SEGMENTS - 1 ? 1'b1 : ~segment_valid[(i + 1) % SEGMENTS]);
            free_select[i] = ~segment_valid[i] & (i == 0 ? 1'b1 : segment_valid[(i + SEGMENTS - 1) % SEGMENTS]);
            if (tail_select[i]) begin
                tail_tag = segment_tag[i];
                tail_last = segment_last[i];
            end
        end
    end

    // Extend the newest segment unless a new tag or a closed group
    assign segment_join = segment_valid[0] & tail_tag == llr_port_tag & ~tail_last;

    always_comb begin
        for (int i = 0; i < SEGMENTS; i++) begin
            segment_tag_next[i] = segment_tag[i];
            segment_count_next[i] = segment_count[i];
            segment_last_next[i] = segment_last[i];
            segment_valid_next[i] = segment_valid[i];
        end

        // Count down the released beat
        if (fire) begin
            segment_count_next[0] = segment_count[0] - 8'd1;
        end

        // Append the beat leaving the port
        for (int i = 0; i < SEGMENTS; i++) begin
            if (llr_skid_enter & segment_join & tail_select[i]) begin
                segment_count_next[i] = segment_count_next[i] + 8'd1;
                segment_last_next[i] = llr_port_last;
            end
            if (llr_skid_enter & ~segment_join & free_select[i]) begin
                segment_tag_next[i] = llr_port_tag;
                segment_count_next[i] = 8'd1;
                segment_last_next[i] = llr_port_last;
                segment_valid_next[i] = 1'b1;
            end
        end

        // Drop the emptied head
        segment_drop = segment_valid[0] & segment_count_next[0] == 8'd0;
        if (segment_drop) begin
            for (int i = 0; i < SEGMENTS - 1; i++) begin
                segment_tag_next[i] = segment_tag_next[i + 1];
                segment_count_next[i] = segment_count_next[i + 1];
                segment_last_next[i] = segment_last_next[i + 1];
                segment_valid_next[i] = segment_valid_next[i + 1];
            end
            segment_valid_next[SEGMENTS - 1] = 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            segment_valid <= '0;
        end else begin
            segment_valid <= segment_valid_next;
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < SEGMENTS; i++) begin
            if (segment_valid_next[i]) begin
                segment_tag[i] <= segment_tag_next[i];
                segment_count[i] <= segment_count_next[i];
                segment_last[i] <= segment_last_next[i];
            end
        end
    end

    // Track started groups without a weight
    // Groups are decided in the order they start, so the list is a FIFO. It
    // holds a group from the cycle after start_valid to its weight, 15 cycles
    // for a group of one RE-vector, so at most 15 groups at full rate.

    logic [11:0] inflight_tag [INFLIGHT];
    logic [INFLIGHT-1:0] inflight_valid;
    logic [$clog2(INFLIGHT)-1:0] inflight_head;
    logic [$clog2(INFLIGHT)-1:0] inflight_tail;
    logic inflight_hit;

    // Pop the oldest on a weight, append a start
    always_ff @(posedge gclk) begin
        if (rst) begin
            inflight_valid <= '0;
            inflight_head <= '0;
            inflight_tail <= '0;
        end else begin
            if (weight_valid) begin
                inflight_valid[inflight_head] <= 1'b0;
                inflight_head <= inflight_head + 1'b1;
            end
            if (start_valid) begin
                inflight_valid[inflight_tail] <= 1'b1;
                inflight_tail <= inflight_tail + 1'b1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (start_valid) begin
            inflight_tag[inflight_tail] <= start_tag;
        end
    end

    always_comb begin
        inflight_hit = 1'b0;
        for (int i = 0; i < INFLIGHT; i++) begin
            inflight_hit = inflight_hit | (inflight_valid[i] & inflight_tag[i] == head_tag);
        end
    end

    // Keep the decided weights

    logic [11:0] weight_entry_tag [WEIGHTS];
    logic [3:0] weight_entry_value [WEIGHTS];
    logic [WEIGHTS-1:0] weight_entry_valid;
    logic [11:0] weight_entry_tag_next [WEIGHTS];
    logic [3:0] weight_entry_value_next [WEIGHTS];
    logic [WEIGHTS-1:0] weight_entry_valid_next;
    logic [WEIGHTS-1:0] weight_match;
    logic [WEIGHTS-1:0] weight_first;
    logic [WEIGHTS-1:0] weight_shift;
    logic [WEIGHTS-1:0] weight_shifted_valid;
    logic [3:0] weight_selected;

    // Pick the oldest entry with the head tag
    always_comb begin
        weight_selected = 4'd0;
        for (int i = 0; i < WEIGHTS; i++) begin
            weight_match[i] = weight_entry_valid[i] & head_valid & weight_entry_tag[i] == head_tag;
        end
        for (int i = 0; i < WEIGHTS; i++) begin
            weight_first[i] = weight_match[i];
            for (int j = 0; j < i; j++) begin
                weight_first[i] = weight_first[i] & ~weight_match[j];
            end
            if (weight_first[i]) begin
                weight_selected = weight_entry_value[i];
            end
        end
        match_any = |weight_match;
    end

    // Remove older entries on a match, the oldest on overflow
    assign weight_drop = weight_valid & weight_entry_valid[WEIGHTS - 1] & (~match_any | weight_first[0]);

    always_comb begin
        if (weight_drop) begin
            weight_shift = 8'b0000_0010;
        end else if (match_any) begin
            weight_shift = weight_first;
        end else begin
            weight_shift = 8'b0000_0001;
        end

        for (int i = 0; i < WEIGHTS; i++) begin
            weight_entry_tag_next[i] = 12'd0;
            weight_entry_value_next[i] = 4'd0;
            weight_shifted_valid[i] = 1'b0;
            for (int j = 0; j < WEIGHTS - i; j++) begin
                if (weight_shift[j]) begin
                    weight_entry_tag_next[i] = weight_entry_tag[i + j];
                    weight_entry_value_next[i] = weight_entry_value[i + j];
                    weight_shifted_valid[i] = weight_entry_valid[i + j];
                end
            end
        end

        // Append the new weight
        weight_entry_valid_next = weight_shifted_valid;
        for (int i = 0; i < WEIGHTS; i++) begin
            if (weight_valid & ~weight_shifted_valid[i] & (i == 0 ? 1'b1 : weight_shifted_valid[(i + WEIGHTS - 1) % WEIGHTS])) begin
                weight_entry_tag_next[i] = weight_tag;
                weight_entry_value_next[i] = weight_value;
                weight_entry_valid_next[i] = 1'b1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            weight_entry_valid <= '0;
        end else begin
            weight_entry_valid <= weight_entry_valid_next;
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < WEIGHTS; i++) begin
            if (weight_entry_valid_next[i]) begin
                weight_entry_tag[i] <= weight_entry_tag_next[i];
                weight_entry_value[i] <= weight_entry_value_next[i];
            end
        end
    end

    // Register and buffer the old LLRs

    logic harq_port_clock;
    logic harq_port_enable;
    logic harq_port_valid;
    logic harq_port_valid_next;
    logic [255:0] harq_port_data;
    logic [11:0] harq_port_tag;
    logic harq_ready;
    logic harq_ready_next;
    logic harq_take;
    logic harq_enter;
    logic harq_pop;
    logic harq_match;
    logic [1:0] harq_valid;
    logic [1:0] harq_kept;
    logic [1:0] harq_valid_next;
    logic [255:0] harq_data0;
    logic [255:0] harq_data1;
    logic [11:0] harq_tag0;
    logic [11:0] harq_tag1;

    // Gate the port register off the trunk
    assign harq_port_enable = s_harq_tvalid | harq_port_valid | rst;

    clid_icg u_harq_port_gate (
        .clk         (clk),
        .enable      (harq_port_enable),
        .test_enable (scan_en),
        .gated_clk   (harq_port_clock)
    );

    assign s_harq_tready = harq_ready;
    assign harq_take = s_harq_tvalid & s_harq_tready;
    assign harq_port_valid_next = harq_take | (harq_port_valid & ~harq_enter);

    always_ff @(posedge harq_port_clock) begin
        if (rst & ~harq_take) begin
            harq_port_valid <= 1'b0;
        end else begin
            harq_port_valid <= harq_port_valid_next;
        end
    end

    // Load on ready alone, as on the LLR port
    always_ff @(posedge harq_port_clock) begin
        if (s_harq_tready) begin
            harq_port_data <= s_harq_tdata;
            harq_port_tag <= s_harq_tuser;
        end
    end

    // Discard an old-LLR beat of another group
    assign harq_match = harq_valid[0] & harq_tag0 == head_tag;
    assign harq_discard = harq_valid[0] & head_valid & ~(harq_tag0 == head_tag);
    assign harq_pop = fire | harq_discard;

    assign harq_kept = harq_pop ? {1'b0, harq_valid[1]} : harq_valid;
    assign harq_enter = harq_port_valid & ~harq_kept[1];
    assign harq_valid_next = harq_kept | {harq_enter & harq_kept[0], harq_enter & ~harq_kept[0]};

    always_ff @(posedge gclk) begin
        if (rst) begin
            harq_valid <= 2'b00;
        end else begin
            harq_valid <= harq_valid_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (harq_pop & harq_valid[1]) begin
            harq_data0 <= harq_data1;
            harq_tag0 <= harq_tag1;
        end else if (harq_enter & ~harq_kept[0]) begin
            harq_data0 <= harq_port_data;
            harq_tag0 <= harq_port_tag;
        end
    end

    always_ff @(posedge gclk) begin
        if (harq_enter & harq_kept[0]) begin
            harq_data1 <= harq_port_data;
            harq_tag1 <= harq_port_tag;
        end
    end

    // Note the beats that a core reset loses
    // The notes take no reset. They tell the discard after the clear which
    // groups the reset cut, and hresetn clears them during a core reset, as
    // at bring-up. A reset before the first kept beat keeps the old-LLR notes
    // of the reset before it in a second bank.

    logic reset_delayed;
    logic reset_first;
    logic llr_lost;
    logic [11:0] llr_lost_tag;
    logic [NOTES-1:0] harq_lost;
    logic [11:0] harq_lost_tag [NOTES];
    logic harq_may_take;
    logic llr_note_valid;
    logic [11:0] llr_note_tag;
    logic [2*NOTES-1:0] harq_note_valid;
    logic [11:0] harq_note_tag [2*NOTES];

    // Find the first cycle of the reset on the free clock
    always_ff @(posedge clk) begin
        reset_delayed <= rst;
    end

    assign reset_first = rst & ~reset_delayed;

    // Newest held LLR beat, and every held old-LLR beat
    assign llr_lost = llr_port_valid | segment_valid[0];
    assign llr_lost_tag = llr_port_valid ? llr_port_tag : tail_tag;
    assign harq_lost = {1'b0, harq_valid[1], harq_valid[0], harq_port_valid};
    assign harq_lost_tag[0] = harq_port_tag;
    assign harq_lost_tag[1] = harq_tag0;
    assign harq_lost_tag[2] = harq_tag1;
    assign harq_lost_tag[3] = harq_port_tag;

    // A beat may still be taken at the first reset edge
    assign harq_may_take = harq_ready | (|harq_lost);

    always_ff @(posedge gclk) begin
        if (rst & fabric_reset) begin
            llr_note_valid <= 1'b0;
            harq_note_valid <= '0;
        end else if (reset_first) begin
            if (llr_lost | ~discard_armed) begin
                llr_note_valid <= llr_lost;
                llr_note_tag <= llr_lost_tag;
            end
            if (~discard_armed | harq_may_take) begin
                harq_note_valid[NOTES-1:0] <= harq_lost;
                for (int i = 0; i < NOTES; i++) begin
                    harq_note_tag[i] <= harq_lost_tag[i];
                end
            end
            if (~discard_armed) begin
                harq_note_valid[2*NOTES-1:NOTES] <= '0;
            end else if (harq_may_take & (|harq_note_valid[NOTES-1:0])) begin
                harq_note_valid[2*NOTES-1:NOTES] <= harq_note_valid[NOTES-1:0];
                for (int i = 0; i < NOTES; i++) begin
                    harq_note_tag[NOTES + i] <= harq_note_tag[i];
                end
            end
        end else if (rst) begin

            // Add the beats taken at the first reset edge
            if (llr_port_valid) begin
                llr_note_valid <= 1'b1;
                llr_note_tag <= llr_port_tag;
            end
            if (harq_port_valid) begin
                harq_note_valid[NOTES-1] <= 1'b1;
                harq_note_tag[NOTES-1] <= harq_port_tag;
            end
        end
    end

    always_comb begin
        llr_noted = (llr_note_valid & llr_note_tag == llr_port_tag)
                  | (discard_note_valid & discard_note_tag == llr_port_tag);
        for (int i = 0; i < 2 * NOTES; i++) begin
            llr_noted = llr_noted | (harq_note_valid[i] & harq_note_tag[i] == llr_port_tag);
        end
    end

    // Compute the port ready flags

    // Keep three beats of room per port, counting the one that may arrive now
    assign llr_ready_next = core_ready & ~rst & ~(llr_port_valid_next & llr_skid_valid_next[1]) & ~segment_valid_next[SEGMENTS - 2];
    assign harq_ready_next = core_ready & ~rst & ~(harq_port_valid_next & harq_valid_next[1]);

    // Clock the ready flags on the trunk so they follow core_ready while idle
    always_ff @(posedge clk) begin
        if (rst) begin
            llr_ready <= 1'b0;
            harq_ready <= 1'b0;
        end else begin
            llr_ready <= llr_ready_next;
            harq_ready <= harq_ready_next;
        end
    end

    // Decide the release

    logic stage_free;
    logic release_late;
    logic pick_valid;
    logic pick_move;
    logic scale_valid;
    logic scale_move;
    logic output_skid_valid;

    // Take a slot only if the pipeline can move or is empty
    assign stage_free = ~pick_valid | ~scale_valid | ~output_skid_valid;

    // Release when decided, old LLR matched and room below
    assign fire = head_valid & prefetch_valid[0] & harq_match & (match_any | ~inflight_hit) & stage_free;
    assign release_weight = match_any ? weight_selected : 4'd0;
    assign release_late = fire & ~match_any;

    // Run the release pipeline

    logic [255:0] pick_llr;
    logic [255:0] pick_old;
    logic [3:0] pick_weight;
    logic [11:0] pick_tag;
    logic pick_last;
    logic [319:0] scale_product;
    logic [255:0] scale_old;
    logic [11:0] scale_tag;
    logic scale_last;
    logic [255:0] sum_result;
    logic [255:0] output_skid_data;
    logic [11:0] output_skid_tag;
    logic output_skid_last;
    logic output_free;
    logic [319:0] lane_product;

    assign scale_move = scale_valid & ~output_skid_valid;
    assign pick_move = pick_valid & (~scale_valid | ~output_skid_valid);

    // Load the selected beat
    always_ff @(posedge gclk) begin
        if (rst) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= fire | (pick_valid & ~pick_move);
        end
    end

    always_ff @(posedge gclk) begin
        if (fire) begin
            pick_llr <= prefetch_data0;
            pick_old <= harq_data0;
            pick_weight <= release_weight;
            pick_tag <= head_tag;
            pick_last <= release_last;
        end
    end

    // Multiply the LLRs
    always_comb begin
        for (int k = 0; k < 32; k++) begin
            lane_product[10*k +: 10] = multiply_lane(pick_llr[8*k +: 8], pick_weight);
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= pick_move | (scale_valid & ~scale_move);
        end
    end

    always_ff @(posedge gclk) begin
        if (pick_move) begin
            scale_product <= lane_product;
            scale_old <= pick_old;
            scale_tag <= pick_tag;
            scale_last <= pick_last;
        end
    end

    // Round and add the old LLRs
    always_comb begin
        for (int k = 0; k < 32; k++) begin
            sum_result[8*k +: 8] = combine_lane(scale_product[10*k +: 10], scale_old[8*k +: 8]);
        end
    end

    // Buffer the results

    assign output_free = ~m_harq_tvalid | m_harq_tready;

    always_ff @(posedge gclk) begin
        if (rst) begin
            m_harq_tvalid <= 1'b0;
            output_skid_valid <= 1'b0;
        end else begin
            if (output_free) begin
                m_harq_tvalid <= output_skid_valid | scale_move;
            end
            output_skid_valid <= (output_skid_valid & ~output_free) | (scale_move & ~output_free);
        end
    end

    always_ff @(posedge gclk) begin
        if (output_free & output_skid_valid) begin
            m_harq_tdata <= output_skid_data;
        end else if (output_free & scale_move) begin
            m_harq_tdata <= sum_result;
        end
    end

    // Reset the control fields, so that no control output is unknown
    always_ff @(posedge gclk) begin
        if (rst) begin
            m_harq_tuser <= '0;
            m_harq_tlast <= 1'b0;
        end else if (output_free & output_skid_valid) begin
            m_harq_tuser <= output_skid_tag;
            m_harq_tlast <= output_skid_last;
        end else if (output_free & scale_move) begin
            m_harq_tuser <= scale_tag;
            m_harq_tlast <= scale_last;
        end
    end

    always_ff @(posedge gclk) begin
        if (scale_move & ~output_free) begin
            output_skid_data <= sum_result;
            output_skid_tag <= scale_tag;
            output_skid_last <= scale_last;
        end
    end

    // Register the count pulses

    always_ff @(posedge gclk) begin
        if (rst) begin
            count_late <= 1'b0;
            count_weight_drop <= 1'b0;
            count_llr_discard <= 1'b0;
            count_harq_discard <= 1'b0;
        end else begin
            count_late <= release_late;
            count_weight_drop <= weight_drop;
            count_llr_discard <= llr_discard;
            count_harq_discard <= harq_discard;
        end
    end

    // Wake on any pending state
    // The weight and in-flight FIFOs are left out: they change only on
    // start_valid, weight_valid or a release, so they need no clock at rest.
    assign wake = llr_port_valid | harq_port_valid | (|llr_skid_valid) | (|harq_valid)
                | ~hold_empty | read_pending | (|prefetch_valid)
                | (|segment_valid) | group_start | start_valid | weight_valid
                | pick_valid | scale_valid | m_harq_tvalid | output_skid_valid
                | count_late | count_weight_drop | count_llr_discard | count_harq_discard;

endmodule
