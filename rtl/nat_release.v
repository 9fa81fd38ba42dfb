// Release engine: walks released park lists and hands their fragments to free output slots.
module nat_release (
    input  wire         clk,
    input  wire         rst_n,

    // LISTS FROM S6
    input  wire [3:0]   push_valid,
    input  wire [27:0]  push_head,
    input  wire [27:0]  push_tail,
    input  wire [3:0]   push_aged,       // aged out, else released by a first fragment
    input  wire [23:0]  push_pool,
    input  wire [63:0]  push_port,
    output wire [5:0]   list_count,

    // BIST FLUSH
    input  wire         flush,
    input  wire         any_used,
    input  wire [6:0]   first_used,
    input  wire         flush_used,
    output wire         flush_step,

    // PARK BUFFER
    input  wire [1:0]   macro_busy,
    output wire         read_valid,
    output wire [6:0]   read_index,
    output wire [127:0] link_read_select,
    input  wire [6:0]   link_read_data,
    input  wire [511:0] read_data,

    // OUTPUT SLOTS
    input  wire [1:0]   slot_free,
    output wire [1:0]   emit,
    output wire [511:0] emit_desc,
    output wire [11:0]  emit_pool,
    output wire [31:0]  emit_port,
    output wire [1:0]   emit_xlat,

    output wire         starving,
    output wire         idle
);

    localparam XLAT_RELEASED = 4'h3;
    localparam DROP_AGED = 4'hA;
    localparam DROP_FLUSH = 4'hC;
    localparam LISTS = 32;
    localparam LIST_W = 37;
    localparam STAGES = 4;

    // LIST QUEUE
    // Lists enter the queue a cycle after S6, together with the link writes
    // of the same cycle, so the walker never follows a link not yet written.
    reg [LIST_W-1:0] list_entry [0:LISTS-1];
    reg [LISTS-1:0]  list_read;       // one-hot
    reg [LISTS-1:0]  list_write;      // one-hot
    reg [5:0]        list_fill;
    reg [3:0]        pushed;
    reg [LIST_W-1:0] pushed_entry [0:3];
    integer          p;

    // Pushed lists are packed into consecutive queue places. The places and
    // the count are registered with the lists, so the queue and its fill
    // count start from registers.
    reg [2:0] place_next [0:3];
    reg [2:0] count_next;
    reg [2:0] place [0:3];
    reg [2:0] pushed_count;
    integer   q;
    integer   r;

    always @(*) begin
        count_next = 3'd0;
        for (q = 0; q < 4; q = q + 1) begin
            place_next[q] = count_next;
            count_next = count_next + {2'd0, push_valid[q]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pushed <= 4'd0;
            pushed_count <= 3'd0;
            for (r = 0; r < 4; r = r + 1) begin
                place[r] <= 3'd0;
            end
        end else begin
            pushed <= push_valid;
            pushed_count <= count_next;
            for (r = 0; r < 4; r = r + 1) begin
                place[r] <= place_next[r];
            end
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            pushed_entry[p] <= {push_port[p*16 +: 16], push_pool[p*6 +: 6], push_aged[p], push_tail[p*7 +: 7],
                                push_head[p*7 +: 7]};
        end
    end

    // The write place is kept one-hot and rotated by each list's place, so
    // no adder or decoder sits before the queue's write enables.
    wire [2*LISTS-1:0] write_twice = {list_write, list_write};
    reg  [LISTS-1:0]   target [0:3];
    integer            k;
    integer            t;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            target[t] = write_twice[(LISTS - {3'd0, place[t]}) +: LISTS];
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < LISTS; k = k + 1) begin
            for (p = 0; p < 4; p = p + 1) begin
                if (pushed[p] & target[p][k]) begin
                    list_entry[k] <= pushed_entry[p];
                end
            end
        end
    end

    // WALKER
    reg         walking;
    reg [127:0] previous;    // entry read last, one-hot, whose link leads on
    reg [6:0]   tail;
    reg         aged;
    reg [5:0]   pool;
    reg [15:0]  port;

    // The read place is one-hot as well, so the queue front is a plain select.
    reg [LIST_W-1:0] front;
    integer          m;

    always @(*) begin
        front = {LIST_W{1'b0}};
        for (m = 0; m < LISTS; m = m + 1) begin
            front = front | ({LIST_W{list_read[m]}} & list_entry[m]);
        end
    end

    wire [LISTS-1:0] read_next = {list_read[LISTS-2:0], list_read[LISTS-1]};
    wire             list_waiting = list_fill != 6'd0;

    reg [1:0] stage_read;
    reg [1:0] stage_write;
    reg [2:0] stage_fill;
    reg        return_valid [0:1];

    wire [2:0] reserved = stage_fill + {2'd0, return_valid[0]} + {2'd0, return_valid[1]};
    wire       room = reserved < STAGES;

    // The first entry of a list is read straight from the queue, so a
    // list of one fragment costs one cycle.
    wire [6:0] front_head = front[6:0];
    wire [6:0] front_tail = front[13:7];
    wire [6:0] walk_index = link_read_data;
    wire       walk_issue = walking & room & ~macro_busy[walk_index[6]];
    wire       start_issue = ~walking & list_waiting & room & ~macro_busy[front_head[6]];
    wire       flush_ready = flush & ~walking & ~list_waiting & (pushed == 4'd0) & any_used & room &
                             ~macro_busy[first_used[6]];
    wire       flush_issue = flush_ready & flush_used;
    wire       issue = walk_issue | start_issue | flush_issue;
    wire       last = walk_issue & (walk_index == tail);
    wire       load = start_issue;
    wire       start_walk = start_issue & (front_head != front_tail);

    assign flush_step = flush_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            list_read <= {{(LISTS-1){1'b0}}, 1'b1};
            list_write <= {{(LISTS-1){1'b0}}, 1'b1};
            list_fill <= 6'd0;
        end else begin
            list_write <= write_twice[(LISTS - {3'd0, pushed_count}) +: LISTS];
            if (load) begin
                list_read <= read_next;
            end
            list_fill <= list_fill + {3'd0, pushed_count} - {5'd0, load};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else if (start_walk) begin
            walking <= 1'b1;
        end else if (last) begin
            walking <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_walk) begin
            previous <= 128'd1 << front_head;
            tail <= front_tail;
            aged <= front[14];
            pool <= front[20:15];
            port <= front[36:21];
        end else if (walk_issue) begin
            previous <= 128'd1 << walk_index;
        end
    end

    assign link_read_select = previous;
    assign read_valid = issue;
    assign read_index = walking ? walk_index : (list_waiting ? front_head : first_used);

    // READ RETURN
    // Park read data appears two cycles after the request.
    reg        return_macro [0:1];
    reg [3:0]  return_code [0:1];
    reg [5:0]  return_pool [0:1];
    reg [15:0] return_port [0:1];

    wire       issue_aged = walking ? aged : front[14];
    wire [3:0] issue_code = flush_issue ? DROP_FLUSH : (issue_aged ? DROP_AGED : XLAT_RELEASED);

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid[0] <= 1'b0;
            return_valid[1] <= 1'b0;
        end else begin
            return_valid[0] <= issue;
            return_valid[1] <= return_valid[0];
        end
    end

    always @(posedge clk) begin
        return_macro[0] <= read_index[6];
        return_code[0] <= issue_code;
        return_pool[0] <= walking ? pool : front[20:15];
        return_port[0] <= walking ? port : front[36:21];
        return_macro[1] <= return_macro[0];
        return_code[1] <= return_code[0];
        return_pool[1] <= return_pool[0];
        return_port[1] <= return_port[0];
    end

    // STAGING
    reg [255:0] stage_desc [0:STAGES-1];
    reg [3:0]   stage_code [0:STAGES-1];
    reg [5:0]   stage_pool [0:STAGES-1];
    reg [15:0]  stage_port [0:STAGES-1];

    wire [255:0] returned = return_macro[1] ? read_data[511:256] : read_data[255:0];
    wire [1:0]   head_index = stage_read;
    wire [1:0]   next_index = stage_read + 2'd1;
    wire         head_ready = stage_fill != 3'd0;
    wire         next_ready = stage_fill > 3'd1;

    assign emit[0] = slot_free[0] & head_ready;
    assign emit[1] = slot_free[1] & (slot_free[0] ? next_ready : head_ready);

    wire [1:0] slot_1_index = slot_free[0] ? next_index : head_index;

    // Counts for every number of emitted fragments are formed ahead, so the
    // late emit only selects.
    wire       emit_one = emit[0] ^ emit[1];
    wire       emit_two = emit[0] & emit[1];
    wire [2:0] fill_in = stage_fill + {2'd0, return_valid[1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_read <= 2'd0;
            stage_write <= 2'd0;
            stage_fill <= 3'd0;
        end else begin
            stage_read <= emit_two ? stage_read + 2'd2 : (emit_one ? next_index : stage_read);
            if (return_valid[1]) begin
                stage_write <= stage_write + 2'd1;
            end
            stage_fill <= emit_two ? fill_in - 3'd2 : (emit_one ? fill_in - 3'd1 : fill_in);
        end
    end

    always @(posedge clk) begin
        if (return_valid[1]) begin
            stage_desc[stage_write] <= returned;
            stage_code[stage_write] <= return_code[1];
            stage_pool[stage_write] <= return_pool[1];
            stage_port[stage_write] <= return_port[1];
        end
    end

    // EMITTED DESCRIPTORS
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_emit
            wire [1:0]   index = (s == 0) ? head_index : slot_1_index;
            wire [255:0] stored = stage_desc[index];
            wire [3:0]   code = stage_code[index];

            assign emit_desc[s*256 +: 256] = {stored[255:250], code, stored[245:0]};
            assign emit_pool[s*6 +: 6] = stage_pool[index];
            assign emit_port[s*16 +: 16] = stage_port[index];
            assign emit_xlat[s] = code == XLAT_RELEASED;
        end
    endgenerate

    // STARVATION
    reg [2:0] wait_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 3'd0;
        end else if (~head_ready | (|emit)) begin
            wait_count <= 3'd0;
        end else if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    assign starving = wait_count >= 3'd4;
    assign list_count = list_fill + {3'd0, pushed_count};
    assign idle = ~list_waiting & (pushed == 4'd0) & ~walking & (stage_fill == 3'd0) & ~return_valid[0] & ~return_valid[1];

endmodule
