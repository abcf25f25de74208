module wce_apb #(
    parameter TG = 5
) (
    input                   pclk,
    input                   rst_apb_n,
    input                   rst_eng_pclk_n,
    input                   scan_en,
    input                   apb_psel,
    // the transfer state needs neither the enable nor the byte address
    /* verilator lint_off UNUSEDSIGNAL */
    input                   apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input                   apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [15:0]       apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0]       apb_pwdata,
    output     [31:0]       apb_prdata,
    output                  apb_pready,
    output                  apb_pslverr,
    input                   clk_half,
    input                   rst_eng_n,
    input      [1:0]        run_state,
    output reg              arm_req,
    output reg              stop_req,
    output reg              clear_pulse,
    output reg [3:0]        cmp_delay,
    input                   vector_fails,
    input      [31:0]       vec_count,
    input      [31:0]       underrun_vec,
    input                   stat_underrun,
    input                   stat_framing,
    input                   stat_overflow,
    input                   stat_conflict,
    input                   pg_idle_all,
    output reg [5:0]        cnt_sel,
    input      [15:0]       cnt_value,
    output reg [3:0]        tbl_req,
    output reg              tbl_write,
    output reg [9:0]        tbl_addr,
    output reg [12*TG-1:0]  tbl_wdata,
    input      [3:0]        tbl_ack,
    input      [12*TG-1:0]  tbl_rdata0,
    input      [12*TG-1:0]  tbl_rdata1,
    input      [12*TG-1:0]  tbl_rdata2,
    input      [12*TG-1:0]  tbl_rdata3,
    output                  log_rd_en,
    output     [10:0]       log_rd_addr,
    input      [31:0]       log_rd_data,
    input      [10:0]       log_count_pclk,
    output reg              log_hold_zero
);

    localparam ENTRY = 12 * TG;
    localparam HIGH = ENTRY - 32;

    localparam [3:0] KIND_CTRL         = 4'd0;
    localparam [3:0] KIND_DELAY_WRITE  = 4'd1;
    localparam [3:0] KIND_DELAY_READ   = 4'd2;
    localparam [3:0] KIND_VEC_COUNT    = 4'd3;
    localparam [3:0] KIND_UNDERRUN     = 4'd4;
    localparam [3:0] KIND_COUNTER      = 4'd5;
    localparam [3:0] KIND_TABLE_WRITE  = 4'd6;
    localparam [3:0] KIND_TABLE_READ   = 4'd7;
    localparam [3:0] KIND_LIMIT_WRITE  = 4'd8;
    localparam [3:0] KIND_LIMIT_READ   = 4'd9;
    localparam [3:0] KIND_FAIL_VECTORS = 4'd10;

    localparam [2:0] APB_IDLE    = 3'd0;
    localparam [2:0] APB_QUEUE   = 3'd1;
    localparam [2:0] APB_ENGINE  = 3'd2;
    localparam [2:0] APB_LOG     = 3'd3;
    localparam [2:0] APB_RESPOND = 3'd4;

    localparam [2:0] ENG_IDLE    = 3'd0;
    localparam [2:0] ENG_WAIT    = 3'd1;
    localparam [2:0] ENG_ACK     = 3'd2;
    localparam [2:0] ENG_RELEASE = 3'd3;
    localparam [2:0] ENG_DONE    = 3'd4;

    // handshake registers
    reg              request_toggle;
    reg  [3:0]       request_kind;
    reg  [11:0]      request_addr;
    reg  [ENTRY-1:0] request_data;
    reg              ack_toggle;
    reg  [ENTRY-1:0] reply_data;
    reg              reply_error;
    wire             ack_pclk;
    wire             request_engine;

    // engine reset as seen in pclk, one edge behind its release
    reg         engine_ready;

    always @(posedge pclk or negedge rst_eng_pclk_n) begin
        if (!rst_eng_pclk_n)
            engine_ready <= 1'b0;
        else
            engine_ready <= 1'b1;
    end

    // address decode
    wire [15:0] address = {apb_paddr[15:2], 2'b00};
    wire        hit_ctrl = address == 16'h0000;
    wire        hit_status = address == 16'h0004;
    wire        hit_delay = address == 16'h0008;
    wire        hit_vec_count = address == 16'h000C;
    wire        hit_underrun = address == 16'h0010;
    wire        hit_log_count = address == 16'h0014;
    wire        hit_limit = address == 16'h0018;
    wire        hit_fail_vectors = address == 16'h001C;
    wire        hit_table_addr = address == 16'h0020;
    wire        hit_table_data0 = address == 16'h0024;
    wire        hit_table_data1 = address == 16'h0028;
    wire        hit_table_cmd = address == 16'h002C;
    wire        hit_counter = apb_paddr[15:8] == 8'h04;
    wire        hit_log = apb_paddr[15:13] == 3'b001;

    wire        read = ~apb_pwrite;
    wire        command_write = apb_pwdata == 32'd1;
    wire        command_read = apb_pwdata == 32'd2;

    wire        engine_access = (hit_ctrl & apb_pwrite)
                              | hit_delay
                              | (hit_vec_count & read)
                              | (hit_underrun & read)
                              | hit_limit
                              | (hit_fail_vectors & read)
                              | (hit_counter & read)
                              | (hit_table_cmd & apb_pwrite & (command_write | command_read));
    wire        local_access = (hit_status & read)
                             | (hit_log_count & read)
                             | (hit_ctrl & read)
                             | (hit_table_cmd & read)
                             | hit_table_addr
                             | hit_table_data0
                             | hit_table_data1;
    wire        log_read = hit_log & read;

    // request kind, address and data
    reg  [3:0]      kind;
    reg  [11:0]     table_addr;
    reg  [31:0]     table_data0;
    reg  [HIGH-1:0] table_data1;

    always @(*) begin
        if (hit_ctrl)
            kind = KIND_CTRL;
        else if (hit_delay)
            kind = apb_pwrite ? KIND_DELAY_WRITE : KIND_DELAY_READ;
        else if (hit_vec_count)
            kind = KIND_VEC_COUNT;
        else if (hit_underrun)
            kind = KIND_UNDERRUN;
        else if (hit_limit)
            kind = apb_pwrite ? KIND_LIMIT_WRITE : KIND_LIMIT_READ;
        else if (hit_fail_vectors)
            kind = KIND_FAIL_VECTORS;
        else if (hit_counter)
            kind = KIND_COUNTER;
        else if (command_write)
            kind = KIND_TABLE_WRITE;
        else
            kind = KIND_TABLE_READ;
    end

    wire [11:0]      kind_addr = hit_counter ? {6'd0, apb_paddr[7:2]} : table_addr;
    wire [ENTRY-1:0] kind_data = hit_table_cmd ? {table_data1, table_data0} : {{HIGH{1'b0}}, apb_pwdata};

    // transfer state
    reg  [2:0]  apb_state;
    reg  [2:0]  apb_next;
    reg         pready;
    reg         pslverr;
    reg  [31:0] prdata;
    reg         log_ok;

    wire        start = (apb_state == APB_IDLE) & apb_psel;
    wire        request_free = request_toggle == ack_pclk;
    wire        start_engine = start & engine_access;
    wire        engine_pending = start_engine | (apb_state == APB_QUEUE);
    reg         held_access;
    reg         held_issued;
    wire        resume = start_engine & held_access;
    wire        issue = engine_pending & engine_ready & request_free & ~resume;
    wire        reply = (apb_state == APB_ENGINE) & engine_ready & request_free;
    wire        engine_refused = engine_pending & ~engine_ready;
    wire        engine_lost = (apb_state == APB_ENGINE) & ~engine_ready;
    wire        table_read_reply = reply & (request_kind == KIND_TABLE_READ) & ~reply_error;
    wire        reply_has_data = (request_kind == KIND_DELAY_READ)
                               | (request_kind == KIND_VEC_COUNT)
                               | (request_kind == KIND_UNDERRUN)
                               | (request_kind == KIND_LIMIT_READ)
                               | (request_kind == KIND_FAIL_VECTORS)
                               | (request_kind == KIND_COUNTER);

    always @(*) begin
        apb_next = apb_state;
        case (apb_state)
            APB_IDLE:
                if (start) begin
                    if (engine_access)
                        apb_next = !engine_ready ? APB_RESPOND
                                 : resume ? (held_issued ? APB_ENGINE : APB_RESPOND)
                                 : issue ? APB_ENGINE : APB_QUEUE;
                    else if (log_read)
                        apb_next = APB_LOG;
                    else
                        apb_next = APB_RESPOND;
                end
            APB_QUEUE:
                if (!engine_ready)
                    apb_next = APB_RESPOND;
                else if (issue)
                    apb_next = APB_ENGINE;
            APB_ENGINE:
                if (!engine_ready | request_free)
                    apb_next = APB_RESPOND;
            APB_LOG:
                apb_next = APB_RESPOND;
            default:
                apb_next = APB_IDLE;
        endcase
    end

    // status from synchronized engine levels
    wire [7:0]  status_pclk;
    wire [1:0]  run_state_pclk = {status_pclk[6], status_pclk[6] ^ status_pclk[5]};
    wire [8:0]  status = {status_pclk[7], status_pclk[0], ~engine_ready, status_pclk[4:1], run_state_pclk};

    reg  [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (hit_status)
            local_data = {23'd0, status};
        else if (hit_log_count)
            local_data = {21'd0, log_count_pclk};
        else if (hit_table_addr)
            local_data = {20'd0, table_addr};
        else if (hit_table_data0)
            local_data = table_data0;
        else if (hit_table_data1)
            local_data = {{(32 - HIGH){1'b0}}, table_data1};
    end

    // records below the pclk count only
    wire        log_in_range = {1'b0, apb_paddr[12:3]} < log_count_pclk;

    assign log_rd_en = start & log_read & log_in_range & engine_ready;
    assign log_rd_addr = apb_paddr[12:2];

    always @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            apb_state <= APB_IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            log_ok <= 1'b0;
        end else begin
            apb_state <= apb_next;
            pready <= apb_next == APB_RESPOND;
            if (apb_state == APB_RESPOND) begin
                pslverr <= 1'b0;
                prdata <= 32'd0;
            end else if (start & ~engine_access & ~log_read) begin
                pslverr <= ~local_access;
                prdata <= local_access & read ? local_data : 32'd0;
            end else if (start & log_read) begin
                log_ok <= log_in_range & engine_ready;
            end else if (engine_refused | engine_lost) begin
                pslverr <= 1'b1;
                prdata <= 32'd0;
            end else if (resume & ~held_issued) begin
                pslverr <= 1'b1;
            end else if (reply) begin
                pslverr <= reply_error;
                prdata <= reply_has_data & ~reply_error ? reply_data[31:0] : 32'd0;
            end else if (apb_state == APB_LOG) begin
                pslverr <= ~(log_ok & engine_ready);
                prdata <= log_ok & engine_ready ? log_rd_data : 32'd0;
            end
        end
    end

    assign apb_pready = pready;
    assign apb_pslverr = pslverr;
    assign apb_prdata = prdata;

    // transfer held through an APB reset
    // neither reset clears these two flags, only a cycle without apb_psel or the
    // end of the transfer, so that an access cut by presetn is not issued again
    // when the reset ends with apb_psel still high; it takes that access's reply,
    // or apb_pslverr if it had not been issued or the engine was reset meanwhile.
    // In the reset a transfer counts as held only once its access is issued, so
    // that one begun there is served as soon as the handshake is free
    wire        transfer_open = apb_psel & (apb_state != APB_RESPOND);

    always @(posedge pclk) begin
        held_access <= (start_engine & (rst_apb_n | issue)) | (held_access & transfer_open);
        held_issued <= (issue | held_issued) & transfer_open & engine_ready;
    end

    // local registers
    wire        local_write = start & apb_pwrite & ~engine_access;

    always @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n)
            table_addr <= 12'd0;
        else if (local_write & hit_table_addr)
            table_addr <= apb_pwdata[11:0];
    end

    wire        table_data0_load = (local_write & hit_table_data0) | table_read_reply;
    wire        table_data1_load = (local_write & hit_table_data1) | table_read_reply;
    wire        table_data0_clock;
    wire        table_data1_clock;

    wce_clock_gate u_gate_table_data0 (
        .clk     (pclk),
        .enable  (table_data0_load),
        .scan_en (scan_en),
        .gclk    (table_data0_clock)
    );

    wce_clock_gate u_gate_table_data1 (
        .clk     (pclk),
        .enable  (table_data1_load),
        .scan_en (scan_en),
        .gclk    (table_data1_clock)
    );

    always @(posedge table_data0_clock or negedge rst_apb_n) begin
        if (!rst_apb_n)
            table_data0 <= 32'd0;
        else
            table_data0 <= table_read_reply ? reply_data[31:0] : apb_pwdata;
    end

    always @(posedge table_data1_clock or negedge rst_apb_n) begin
        if (!rst_apb_n)
            table_data1 <= {HIGH{1'b0}};
        else
            table_data1 <= table_read_reply ? reply_data[ENTRY-1:32] : apb_pwdata[HIGH-1:0];
    end

    // request side of the handshake
    // cleared by the engine reset only, so a handshake that is under way at
    // presetn is finished before the next one starts
    wire        request_clock;

    wce_clock_gate u_gate_request (
        .clk     (pclk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (request_clock)
    );

    always @(posedge pclk or negedge rst_eng_pclk_n) begin
        if (!rst_eng_pclk_n)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    always @(posedge request_clock or negedge rst_eng_pclk_n) begin
        if (!rst_eng_pclk_n) begin
            request_kind <= KIND_CTRL;
            request_addr <= 12'd0;
            request_data <= {ENTRY{1'b0}};
        end else begin
            request_kind <= kind;
            request_addr <= kind_addr;
            request_data <= kind_data;
        end
    end

    wce_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (pclk),
        .rst_n (rst_eng_pclk_n),
        .d     (ack_toggle),
        .q     (ack_pclk)
    );

    // log count held at zero across a clear
    reg         hold_wait;
    reg  [1:0]  hold_count;

    always @(posedge pclk or negedge rst_eng_pclk_n) begin
        if (!rst_eng_pclk_n) begin
            log_hold_zero <= 1'b0;
            hold_wait <= 1'b0;
            hold_count <= 2'd0;
        end else if (issue & hit_ctrl & apb_pwdata[1]) begin
            log_hold_zero <= 1'b1;
            hold_wait <= 1'b1;
            hold_count <= 2'd0;
        end else if (hold_wait & request_free) begin
            hold_wait <= 1'b0;
            if (reply_error)
                log_hold_zero <= 1'b0;
            else
                hold_count <= 2'd3;
        end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
            if (hold_count == 2'd1)
                log_hold_zero <= 1'b0;
        end
    end

    // engine side of the handshake
    wce_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk_half),
        .rst_n (rst_eng_n),
        .d     (request_toggle),
        .q     (request_engine)
    );

    // status levels, run state in Gray code
    // the shown state follows the run state one step per cycle, so armed to
    // draining passes through running and every step changes one Gray bit
    reg  [1:0]  run_shown;
    reg  [7:0]  status_engine;
    reg         stat_fail_limit;

    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            run_shown <= 2'd0;
            status_engine <= 8'd0;
        end else begin
            if (run_shown != run_state)
                run_shown <= run_shown + 2'd1;
            status_engine <= {stat_fail_limit, run_shown[1], run_shown[1] ^ run_shown[0],
                              stat_conflict, stat_overflow, stat_framing, stat_underrun,
                              pg_idle_all};
        end
    end

    wce_sync #(.WIDTH(8)) u_status_sync (
        .clk   (pclk),
        .rst_n (rst_eng_pclk_n),
        .d     (status_engine),
        .q     (status_pclk)
    );

    // engine operations
    reg  [2:0]       engine_state;
    reg  [1:0]       wait_count;
    reg  [1:0]       table_part;
    reg              reply_load;
    reg  [ENTRY-1:0] reply_next;
    reg  [ENTRY-1:0] table_rdata;

    wire        new_request = (engine_state == ENG_IDLE) & (request_engine != ack_toggle);
    wire        stopped = (run_state == 2'd0) & ~arm_req;
    wire        run_open = (run_state == 2'd1) | (run_state == 2'd2);
    wire        arm = request_data[0];
    wire        clear = request_data[1];
    wire        stop = request_data[2];
    wire        setup_ok = ~(arm | clear) | (stopped & pg_idle_all);
    wire        stop_ok = ~(arm | clear) & run_open & ~stop_req;
    wire        ctrl_ok = stop ? stop_ok : setup_ok;
    wire        delay_ok = stopped
                         & (request_data[31:4] == 28'd0)
                         & (request_data[3:0] >= 4'd2)
                         & (request_data[3:0] <= 4'd9);
    wire        table_ok = stopped & pg_idle_all;
    wire        limit_ok = stopped & (request_data[31:16] == 16'd0);
    wire        table_request = (request_kind == KIND_TABLE_WRITE) | (request_kind == KIND_TABLE_READ);
    wire        table_start = new_request & table_request & table_ok;
    wire        table_ack = tbl_ack[table_part];

    // fail-limit stop
    // the vector that brings the count to the limit stops the run at its count
    // edge, as a stop command accepted there would
    reg  [15:0] fail_limit;
    reg  [15:0] fail_vectors;
    wire [16:0] fail_vectors_next = {1'b0, fail_vectors} + 17'd1;
    wire        limit_reach = vector_fails & (fail_limit != 16'd0) & ({1'b0, fail_limit} == fail_vectors_next);
    wire        limit_stop = limit_reach & run_open & ~stop_req;

    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            fail_vectors <= 16'd0;
            stat_fail_limit <= 1'b0;
        end else begin
            if (arm_req | clear_pulse)
                fail_vectors <= 16'd0;
            else if (vector_fails & ~fail_vectors_next[16])
                fail_vectors <= fail_vectors_next[15:0];
            if (limit_stop)
                stat_fail_limit <= 1'b1;
            else if (arm_req | clear_pulse)
                stat_fail_limit <= 1'b0;
        end
    end

    always @(*) begin
        case (table_part)
            2'd0: table_rdata = tbl_rdata0;
            2'd1: table_rdata = tbl_rdata1;
            2'd2: table_rdata = tbl_rdata2;
            default: table_rdata = tbl_rdata3;
        endcase
    end

    always @(*) begin
        reply_load = 1'b0;
        reply_next = table_rdata;
        if (new_request) begin
            reply_load = (request_kind == KIND_DELAY_READ)
                       | (request_kind == KIND_VEC_COUNT)
                       | (request_kind == KIND_UNDERRUN)
                       | (request_kind == KIND_LIMIT_READ)
                       | (request_kind == KIND_FAIL_VECTORS);
            if (request_kind == KIND_DELAY_READ)
                reply_next = {{(ENTRY - 4){1'b0}}, cmp_delay};
            else if (request_kind == KIND_VEC_COUNT)
                reply_next = {{HIGH{1'b0}}, vec_count};
            else if (request_kind == KIND_LIMIT_READ)
                reply_next = {{(ENTRY - 16){1'b0}}, fail_limit};
            else if (request_kind == KIND_FAIL_VECTORS)
                reply_next = {{(ENTRY - 16){1'b0}}, fail_vectors};
            else
                reply_next = {{HIGH{1'b0}}, underrun_vec};
        end else if (engine_state == ENG_WAIT) begin
            reply_load = (wait_count == 2'd0) & (request_kind == KIND_COUNTER);
            reply_next = {{(ENTRY - 16){1'b0}}, cnt_value};
        end else if (engine_state == ENG_ACK) begin
            reply_load = table_ack & ~tbl_write;
        end
    end

    wire        reply_clock;
    wire        table_wdata_clock;

    wce_clock_gate u_gate_reply (
        .clk     (clk_half),
        .enable  (reply_load),
        .scan_en (scan_en),
        .gclk    (reply_clock)
    );

    wce_clock_gate u_gate_table_wdata (
        .clk     (clk_half),
        .enable  (table_start & (request_kind == KIND_TABLE_WRITE)),
        .scan_en (scan_en),
        .gclk    (table_wdata_clock)
    );

    // The reply is kept through the engine reset. The APB side takes it
    // until the pclk copy of the reset acts, two pclk edges after rst_n falls
    // and so later than the engine reset, and a clear in between would end
    // the access without apb_pslverr and with zeros.
    always @(posedge reply_clock) begin
        reply_data <= reply_next;
    end

    always @(posedge table_wdata_clock or negedge rst_eng_n) begin
        if (!rst_eng_n)
            tbl_wdata <= {ENTRY{1'b0}};
        else
            tbl_wdata <= request_data;
    end

    // refusal of a request, kept through the engine reset with the reply data
    reg         request_refused;

    always @(*) begin
        case (request_kind)
            KIND_CTRL:        request_refused = ~ctrl_ok;
            KIND_DELAY_WRITE: request_refused = ~delay_ok;
            KIND_LIMIT_WRITE: request_refused = ~limit_ok;
            KIND_TABLE_WRITE,
            KIND_TABLE_READ:  request_refused = ~table_ok;
            default:          request_refused = 1'b0;
        endcase
    end

    always @(posedge clk_half) begin
        if (new_request)
            reply_error <= request_refused;
    end

    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            engine_state <= ENG_IDLE;
            wait_count <= 2'd0;
            ack_toggle <= 1'b0;
            arm_req <= 1'b0;
            stop_req <= 1'b0;
            clear_pulse <= 1'b0;
            cmp_delay <= 4'd4;
            fail_limit <= 16'd0;
            cnt_sel <= 6'd0;
            tbl_req <= 4'd0;
            tbl_write <= 1'b0;
            tbl_addr <= 10'd0;
            table_part <= 2'd0;
        end else begin
            clear_pulse <= 1'b0;
            if (run_state != 2'd0)
                arm_req <= 1'b0;
            if (!run_open)
                stop_req <= 1'b0;
            if (limit_stop)
                stop_req <= 1'b1;

            case (engine_state)
                ENG_IDLE:
                    if (new_request) begin
                        engine_state <= ENG_DONE;
                        case (request_kind)
                            KIND_CTRL:
                                if (ctrl_ok) begin
                                    if (arm)
                                        arm_req <= 1'b1;
                                    if (stop)
                                        stop_req <= 1'b1;
                                    clear_pulse <= clear;
                                    // hold the reply until the cleared count has reached the Gray register
                                    if (clear) begin
                                        wait_count <= 2'd2;
                                        engine_state <= ENG_WAIT;
                                    end
                                end
                            KIND_DELAY_WRITE:
                                if (delay_ok)
                                    cmp_delay <= request_data[3:0];
                            KIND_LIMIT_WRITE:
                                if (limit_ok)
                                    fail_limit <= request_data[15:0];
                            KIND_COUNTER: begin
                                cnt_sel <= request_addr[5:0];
                                wait_count <= 2'd2;
                                engine_state <= ENG_WAIT;
                            end
                            KIND_TABLE_WRITE,
                            KIND_TABLE_READ:
                                if (table_ok) begin
                                    tbl_write <= request_kind == KIND_TABLE_WRITE;
                                    tbl_addr <= request_addr[9:0];
                                    table_part <= request_addr[11:10];
                                    tbl_req[request_addr[11:10]] <= 1'b1;
                                    engine_state <= ENG_ACK;
                                end
                            default: ;
                        endcase
                    end
                ENG_WAIT:
                    if (wait_count == 2'd0)
                        engine_state <= ENG_DONE;
                    else
                        wait_count <= wait_count - 2'd1;
                ENG_ACK:
                    if (table_ack) begin
                        tbl_req <= 4'd0;
                        engine_state <= ENG_RELEASE;
                    end
                ENG_RELEASE:
                    if (!table_ack)
                        engine_state <= ENG_DONE;
                default: begin
                    ack_toggle <= request_engine;
                    engine_state <= ENG_IDLE;
                end
            endcase
        end
    end

endmodule
