// Citadelle-WMB top level

module wmb_top (
    input  wire          ch0_clk,
    input  wire          ch0_rst_n,
    input  wire          ch0_valid,
    output wire          ch0_ready,
    input  wire [63:0]   ch0_data,
    input  wire [7:0]    ch0_be,
    input  wire [45:0]   ch0_addr,
    input  wire [5:0]    ch0_offset,

    input  wire          ch1_clk,
    input  wire          ch1_rst_n,
    input  wire          ch1_valid,
    output wire          ch1_ready,
    input  wire [63:0]   ch1_data,
    input  wire [7:0]    ch1_be,
    input  wire [45:0]   ch1_addr,
    input  wire [5:0]    ch1_offset,

    input  wire          ch2_clk,
    input  wire          ch2_rst_n,
    input  wire          ch2_valid,
    output wire          ch2_ready,
    input  wire [63:0]   ch2_data,
    input  wire [7:0]    ch2_be,
    input  wire [45:0]   ch2_addr,
    input  wire [5:0]    ch2_offset,

    input  wire          ch3_clk,
    input  wire          ch3_rst_n,
    input  wire          ch3_valid,
    output wire          ch3_ready,
    input  wire [63:0]   ch3_data,
    input  wire [7:0]    ch3_be,
    input  wire [45:0]   ch3_addr,
    input  wire [5:0]    ch3_offset,

    input  wire          ch4_clk,
    input  wire          ch4_rst_n,
    input  wire          ch4_valid,
    output wire          ch4_ready,
    input  wire [63:0]   ch4_data,
    input  wire [7:0]    ch4_be,
    input  wire [45:0]   ch4_addr,
    input  wire [5:0]    ch4_offset,

    input  wire          ch5_clk,
    input  wire          ch5_rst_n,
    input  wire          ch5_valid,
    output wire          ch5_ready,
    input  wire [63:0]   ch5_data,
    input  wire [7:0]    ch5_be,
    input  wire [45:0]   ch5_addr,
    input  wire [5:0]    ch5_offset,

    input  wire          ch6_clk,
    input  wire          ch6_rst_n,
    input  wire          ch6_valid,
    output wire          ch6_ready,
    input  wire [63:0]   ch6_data,
    input  wire [7:0]    ch6_be,
    input  wire [45:0]   ch6_addr,
    input  wire [5:0]    ch6_offset,

    input  wire          ch7_clk,
    input  wire          ch7_rst_n,
    input  wire          ch7_valid,
    output wire          ch7_ready,
    input  wire [63:0]   ch7_data,
    input  wire [7:0]    ch7_be,
    input  wire [45:0]   ch7_addr,
    input  wire [5:0]    ch7_offset,

    input  wire          core_clk,
    input  wire          core_rst_n,

    output wire          d2h_req_valid,
    output wire [2:0]    d2h_req_opcode,
    output wire [45:0]   d2h_req_addr,
    output wire [5:0]    d2h_req_cqid,
    input  wire          d2h_req_credit,
    output wire          d2h_data_valid,
    output wire          d2h_data_fwd,
    output wire [11:0]   d2h_data_tag,
    output wire [511:0]  d2h_data_data,
    input  wire          d2h_data_credit,
    output wire          d2h_rsp_valid,
    output wire [1:0]    d2h_rsp_opcode,
    output wire [11:0]   d2h_rsp_uqid,
    output wire          d2h_rsp_void,
    output wire [5:0]    d2h_rsp_cqid,
    input  wire          d2h_rsp_credit,
    input  wire          h2d_req_valid,
    input  wire [1:0]    h2d_req_opcode,
    input  wire [45:0]   h2d_req_addr,
    input  wire [11:0]   h2d_req_uqid,
    output wire          h2d_req_credit,
    input  wire          h2d_rsp_valid,
    input  wire [2:0]    h2d_rsp_opcode,
    input  wire [5:0]    h2d_rsp_cqid,
    output wire          h2d_rsp_credit,
    input  wire          h2d_data_valid,
    input  wire [5:0]    h2d_data_cqid,
    input  wire [511:0]  h2d_data_data,
    output wire          h2d_data_credit,

    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          ring_in_valid,
    input  wire [2:0]    ring_in_kind,
    input  wire [3:0]    ring_in_hop,
    input  wire [3:0]    ring_in_tag,
    input  wire [7:0]    ring_in_addr,
    input  wire [31:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [2:0]    ring_out_kind,
    output wire [3:0]    ring_out_hop,
    output wire [3:0]    ring_out_tag,
    output wire [7:0]    ring_out_addr,
    output wire [31:0]   ring_out_data,

    input  wire          scan_clk,
    input  wire          scan_mode,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0]   scan_out
);

    // Select the top clocks
    wire core_clock;
    wire ring_clock;

    wmb_clock_mux u_core_clock_mux (
        .clk_functional (core_clk),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (core_clock)
    );

    wmb_clock_mux u_ring_clock_mux (
        .clk_functional (ring_clk),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (ring_clock)
    );

    // Synchronize the top resets
    wire core_reset;
    wire ring_reset;

    wmb_reset_sync u_core_reset_sync (
        .clk        (core_clock),
        .reset_n_in (core_rst_n),
        .reset_out  (core_reset)
    );

    wmb_reset_sync u_ring_reset_sync (
        .clk        (ring_clock),
        .reset_n_in (ring_rst_n),
        .reset_out  (ring_reset)
    );

    // Port line buses
    wire [7:0]    port_valid;
    wire [7:0]    port_kind;
    wire [367:0]  port_addr;
    wire [511:0]  port_mask;
    wire [4095:0] port_data;
    wire [15:0]   port_ready;

    // Ring links, hop 0 is the top node
    wire [7:0]    link_valid;
    wire [23:0]   link_kind;
    wire [31:0]   link_hop;
    wire [31:0]   link_tag;
    wire [63:0]   link_addr;
    wire [255:0]  link_data;

    // Keep the top chains for the layout
    assign scan_out[35:32] = 4'd0;

    // Gate the ports' chain outputs with the shift enable
    // Outside shift they stay low, so the wires from the far ports to the west
    // pins carry no functional path.
    wire [31:0] port_scan_out;

    assign scan_out[31:0] = port_scan_out & {32{scan_en}};

    // Register ring node
    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wmb_ring_node u_ring_node (
        .ring_clk       (ring_clock),
        .ring_reset     (ring_reset),
        .core_clk       (core_clock),
        .core_reset     (core_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_kind   (ring_in_kind),
        .ring_in_hop    (ring_in_hop),
        .ring_in_tag    (ring_in_tag),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (link_valid[0]),
        .ring_out_kind  (link_kind[2:0]),
        .ring_out_hop   (link_hop[3:0]),
        .ring_out_tag   (link_tag[3:0]),
        .ring_out_addr  (link_addr[7:0]),
        .ring_out_data  (link_data[31:0]),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    // Port partitions, 0 to 3 north and 4 to 7 south, west to east
    wmb_port u_port0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch0_clk),
        .ch_rst_n       (ch0_rst_n),
        .ch_valid       (ch0_valid),
        .ch_ready       (ch0_ready),
        .ch_data        (ch0_data),
        .ch_be          (ch0_be),
        .ch_addr        (ch0_addr),
        .ch_offset      (ch0_offset),
        .line_valid     (port_valid[0]),
        .line_kind      (port_kind[0]),
        .line_addr      (port_addr[45:0]),
        .line_mask      (port_mask[63:0]),
        .line_data      (port_data[511:0]),
        .line_ready     (port_ready[1:0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[0]),
        .ring_in_kind   (link_kind[2:0]),
        .ring_in_hop    (link_hop[3:0]),
        .ring_in_tag    (link_tag[3:0]),
        .ring_in_addr   (link_addr[7:0]),
        .ring_in_data   (link_data[31:0]),
        .ring_out_valid (link_valid[1]),
        .ring_out_kind  (link_kind[5:3]),
        .ring_out_hop   (link_hop[7:4]),
        .ring_out_tag   (link_tag[7:4]),
        .ring_out_addr  (link_addr[15:8]),
        .ring_out_data  (link_data[63:32]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (port_scan_out[3:0])
    );

    wmb_port u_port1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch1_clk),
        .ch_rst_n       (ch1_rst_n),
        .ch_valid       (ch1_valid),
        .ch_ready       (ch1_ready),
        .ch_data        (ch1_data),
        .ch_be          (ch1_be),
        .ch_addr        (ch1_addr),
        .ch_offset      (ch1_offset),
        .line_valid     (port_valid[1]),
        .line_kind      (port_kind[1]),
        .line_addr      (port_addr[91:46]),
        .line_mask      (port_mask[127:64]),
        .line_data      (port_data[1023:512]),
        .line_ready     (port_ready[3:2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[1]),
        .ring_in_kind   (link_kind[5:3]),
        .ring_in_hop    (link_hop[7:4]),
        .ring_in_tag    (link_tag[7:4]),
        .ring_in_addr   (link_addr[15:8]),
        .ring_in_data   (link_data[63:32]),
        .ring_out_valid (link_valid[2]),
        .ring_out_kind  (link_kind[8:6]),
        .ring_out_hop   (link_hop[11:8]),
        .ring_out_tag   (link_tag[11:8]),
        .ring_out_addr  (link_addr[23:16]),
        .ring_out_data  (link_data[95:64]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (port_scan_out[7:4])
    );

    wmb_port u_port2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch2_clk),
        .ch_rst_n       (ch2_rst_n),
        .ch_valid       (ch2_valid),
        .ch_ready       (ch2_ready),
        .ch_data        (ch2_data),
        .ch_be          (ch2_be),
        .ch_addr        (ch2_addr),
        .ch_offset      (ch2_offset),
        .line_valid     (port_valid[2]),
        .line_kind      (port_kind[2]),
        .line_addr      (port_addr[137:92]),
        .line_mask      (port_mask[191:128]),
        .line_data      (port_data[1535:1024]),
        .line_ready     (port_ready[5:4]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[2]),
        .ring_in_kind   (link_kind[8:6]),
        .ring_in_hop    (link_hop[11:8]),
        .ring_in_tag    (link_tag[11:8]),
        .ring_in_addr   (link_addr[23:16]),
        .ring_in_data   (link_data[95:64]),
        .ring_out_valid (link_valid[3]),
        .ring_out_kind  (link_kind[11:9]),
        .ring_out_hop   (link_hop[15:12]),
        .ring_out_tag   (link_tag[15:12]),
        .ring_out_addr  (link_addr[31:24]),
        .ring_out_data  (link_data[127:96]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (port_scan_out[11:8])
    );

    wmb_port u_port3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch3_clk),
        .ch_rst_n       (ch3_rst_n),
        .ch_valid       (ch3_valid),
        .ch_ready       (ch3_ready),
        .ch_data        (ch3_data),
        .ch_be          (ch3_be),
        .ch_addr        (ch3_addr),
        .ch_offset      (ch3_offset),
        .line_valid     (port_valid[3]),
        .line_kind      (port_kind[3]),
        .line_addr      (port_addr[183:138]),
        .line_mask      (port_mask[255:192]),
        .line_data      (port_data[2047:1536]),
        .line_ready     (port_ready[7:6]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[3]),
        .ring_in_kind   (link_kind[11:9]),
        .ring_in_hop    (link_hop[15:12]),
        .ring_in_tag    (link_tag[15:12]),
        .ring_in_addr   (link_addr[31:24]),
        .ring_in_data   (link_data[127:96]),
        .ring_out_valid (link_valid[4]),
        .ring_out_kind  (link_kind[14:12]),
        .ring_out_hop   (link_hop[19:16]),
        .ring_out_tag   (link_tag[19:16]),
        .ring_out_addr  (link_addr[39:32]),
        .ring_out_data  (link_data[159:128]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (port_scan_out[15:12])
    );

    wmb_port u_port4 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch4_clk),
        .ch_rst_n       (ch4_rst_n),
        .ch_valid       (ch4_valid),
        .ch_ready       (ch4_ready),
        .ch_data        (ch4_data),
        .ch_be          (ch4_be),
        .ch_addr        (ch4_addr),
        .ch_offset      (ch4_offset),
        .line_valid     (port_valid[4]),
        .line_kind      (port_kind[4]),
        .line_addr      (port_addr[229:184]),
        .line_mask      (port_mask[319:256]),
        .line_data      (port_data[2559:2048]),
        .line_ready     (port_ready[9:8]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[4]),
        .ring_in_kind   (link_kind[14:12]),
        .ring_in_hop    (link_hop[19:16]),
        .ring_in_tag    (link_tag[19:16]),
        .ring_in_addr   (link_addr[39:32]),
        .ring_in_data   (link_data[159:128]),
        .ring_out_valid (link_valid[5]),
        .ring_out_kind  (link_kind[17:15]),
        .ring_out_hop   (link_hop[23:20]),
        .ring_out_tag   (link_tag[23:20]),
        .ring_out_addr  (link_addr[47:40]),
        .ring_out_data  (link_data[191:160]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (port_scan_out[19:16])
    );

    wmb_port u_port5 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch5_clk),
        .ch_rst_n       (ch5_rst_n),
        .ch_valid       (ch5_valid),
        .ch_ready       (ch5_ready),
        .ch_data        (ch5_data),
        .ch_be          (ch5_be),
        .ch_addr        (ch5_addr),
        .ch_offset      (ch5_offset),
        .line_valid     (port_valid[5]),
        .line_kind      (port_kind[5]),
        .line_addr      (port_addr[275:230]),
        .line_mask      (port_mask[383:320]),
        .line_data      (port_data[3071:2560]),
        .line_ready     (port_ready[11:10]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[5]),
        .ring_in_kind   (link_kind[17:15]),
        .ring_in_hop    (link_hop[23:20]),
        .ring_in_tag    (link_tag[23:20]),
        .ring_in_addr   (link_addr[47:40]),
        .ring_in_data   (link_data[191:160]),
        .ring_out_valid (link_valid[6]),
        .ring_out_kind  (link_kind[20:18]),
        .ring_out_hop   (link_hop[27:24]),
        .ring_out_tag   (link_tag[27:24]),
        .ring_out_addr  (link_addr[55:48]),
        .ring_out_data  (link_data[223:192]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (port_scan_out[23:20])
    );

    wmb_port u_port6 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch6_clk),
        .ch_rst_n       (ch6_rst_n),
        .ch_valid       (ch6_valid),
        .ch_ready       (ch6_ready),
        .ch_data        (ch6_data),
        .ch_be          (ch6_be),
        .ch_addr        (ch6_addr),
        .ch_offset      (ch6_offset),
        .line_valid     (port_valid[6]),
        .line_kind      (port_kind[6]),
        .line_addr      (port_addr[321:276]),
        .line_mask      (port_mask[447:384]),
        .line_data      (port_data[3583:3072]),
        .line_ready     (port_ready[13:12]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[6]),
        .ring_in_kind   (link_kind[20:18]),
        .ring_in_hop    (link_hop[27:24]),
        .ring_in_tag    (link_tag[27:24]),
        .ring_in_addr   (link_addr[55:48]),
        .ring_in_data   (link_data[223:192]),
        .ring_out_valid (link_valid[7]),
        .ring_out_kind  (link_kind[23:21]),
        .ring_out_hop   (link_hop[31:28]),
        .ring_out_tag   (link_tag[31:28]),
        .ring_out_addr  (link_addr[63:56]),
        .ring_out_data  (link_data[255:224]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (port_scan_out[27:24])
    );

    wmb_port u_port7 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ch_clk         (ch7_clk),
        .ch_rst_n       (ch7_rst_n),
        .ch_valid       (ch7_valid),
        .ch_ready       (ch7_ready),
        .ch_data        (ch7_data),
        .ch_be          (ch7_be),
        .ch_addr        (ch7_addr),
        .ch_offset      (ch7_offset),
        .line_valid     (port_valid[7]),
        .line_kind      (port_kind[7]),
        .line_addr      (port_addr[367:322]),
        .line_mask      (port_mask[511:448]),
        .line_data      (port_data[4095:3584]),
        .line_ready     (port_ready[15:14]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (link_valid[7]),
        .ring_in_kind   (link_kind[23:21]),
        .ring_in_hop    (link_hop[31:28]),
        .ring_in_tag    (link_tag[31:28]),
        .ring_in_addr   (link_addr[63:56]),
        .ring_in_data   (link_data[255:224]),
        .ring_out_valid (ring_out_valid),
        .ring_out_kind  (ring_out_kind),
        .ring_out_hop   (ring_out_hop),
        .ring_out_tag   (ring_out_tag),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (port_scan_out[31:28])
    );

    // Registers
    wire        grant_enable;
    wire [7:0]  req_credits;
    wire [7:0]  data_credits;
    wire [7:0]  rsp_credits;
    wire        host_error;
    wire        write_issued;
    wire        rdown_issued;
    wire        snoop_answered;
    wire [6:0]  live_count;
    wire [5:0]  own_wait_count;

    wmb_top_regs u_regs (
        .clk            (core_clock),
        .rst            (core_reset),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .grant_enable   (grant_enable),
        .req_credits    (req_credits),
        .data_credits   (data_credits),
        .rsp_credits    (rsp_credits),
        .host_error     (host_error),
        .write_issued   (write_issued),
        .rdown_issued   (rdown_issued),
        .snoop_answered (snoop_answered),
        .live_count     (live_count),
        .own_wait_count (own_wait_count)
    );

    // Arbiter and spine
    wire         compare_valid;
    wire [45:0]  compare_addr;
    wire         line_valid;
    wire         line_kind;
    wire [45:0]  line_addr;
    wire [63:0]  line_mask;
    wire [511:0] line_data;
    wire         grant_full;
    wire         grant_partial;
    wire [6:0]   lines_available;
    wire [5:0]   entries_available;
    wire         h2d_pending;
    wire         snoop_hold;

    wmb_arbiter u_arbiter (
        .clk               (core_clock),
        .rst               (core_reset),
        .port_valid        (port_valid),
        .port_kind         (port_kind),
        .port_addr         (port_addr),
        .port_mask         (port_mask),
        .port_data         (port_data),
        .port_ready        (port_ready),
        .grant_enable      (grant_enable),
        .hold              (h2d_pending | snoop_hold),
        .lines_available   (lines_available),
        .entries_available (entries_available),
        .grant_full        (grant_full),
        .grant_partial     (grant_partial),
        .compare_valid     (compare_valid),
        .compare_addr      (compare_addr),
        .line_valid        (line_valid),
        .line_kind         (line_kind),
        .line_addr         (line_addr),
        .line_mask         (line_mask),
        .line_data         (line_data)
    );

    // Tracker
    wire [5:0]   write_line;
    wire [5:0]   h2d_cqid;
    wire [31:0]  h2d_entry;
    wire [31:0]  h2d_arrival_entry;
    wire         h2d_take;
    wire         h2d_drop;
    wire [63:0]  h2d_mask;
    wire         read_enable;
    wire [5:0]   read_line;
    wire         req_credit_used;
    wire [1:0]   data_credit_used;
    wire         rsp_credit_used;
    wire         direct_issue;
    wire         direct_write;
    wire [5:0]   direct_cqid;
    wire         buffered_valid;
    wire [2:0]   buffered_opcode;
    wire [5:0]   buffered_cqid;
    wire         buffered_data;
    wire [45:0]  buffered_addr;
    wire         snoop_valid;
    wire [45:0]  snoop_addr;
    wire [11:0]  snoop_uqid;
    wire [3:0]   snoop_queued;
    wire [1:0]   snoop_head_slot;
    wire         snoop_pop;
    wire         snoop_rsp_valid;
    wire         snoop_rsp_forward;
    wire         snoop_rsp_void;
    wire [5:0]   snoop_rsp_cqid;
    wire [11:0]  snoop_rsp_uqid;
    wire         rsp_valid;
    wire [2:0]   rsp_opcode;
    wire [5:0]   rsp_cqid;

    wmb_tracker u_tracker (
        .clk               (core_clock),
        .rst               (core_reset),
        .scan_en           (scan_en),
        .compare_valid     (compare_valid),
        .compare_addr      (compare_addr),
        .line_valid        (line_valid),
        .line_kind         (line_kind),
        .line_addr         (line_addr),
        .line_mask         (line_mask),
        .grant_full        (grant_full),
        .grant_partial     (grant_partial),
        .lines_available   (lines_available),
        .entries_available (entries_available),
        .snoop_hold        (snoop_hold),
        .write_line        (write_line),
        .h2d_pending       (h2d_pending),
        .h2d_cqid          (h2d_cqid),
        .h2d_entry         (h2d_entry),
        .h2d_data_cqid     (h2d_data_cqid),
        .h2d_arrival_entry (h2d_arrival_entry),
        .h2d_take          (h2d_take),
        .h2d_drop          (h2d_drop),
        .h2d_mask          (h2d_mask),
        .read_enable       (read_enable),
        .read_line         (read_line),
        .req_credits       (req_credits),
        .data_credits      (data_credits),
        .rsp_credits       (rsp_credits),
        .req_credit_used   (req_credit_used),
        .data_credit_used  (data_credit_used),
        .rsp_credit_used   (rsp_credit_used),
        .direct_issue      (direct_issue),
        .direct_write      (direct_write),
        .direct_cqid       (direct_cqid),
        .buffered_valid    (buffered_valid),
        .buffered_opcode   (buffered_opcode),
        .buffered_cqid     (buffered_cqid),
        .buffered_data     (buffered_data),
        .buffered_addr     (buffered_addr),
        .snoop_valid       (snoop_valid),
        .snoop_addr        (snoop_addr),
        .snoop_uqid        (snoop_uqid),
        .snoop_queued      (snoop_queued),
        .snoop_head_slot   (snoop_head_slot),
        .snoop_pop         (snoop_pop),
        .snoop_rsp_valid   (snoop_rsp_valid),
        .snoop_rsp_forward (snoop_rsp_forward),
        .snoop_rsp_void    (snoop_rsp_void),
        .snoop_rsp_cqid    (snoop_rsp_cqid),
        .snoop_rsp_uqid    (snoop_rsp_uqid),
        .rsp_valid         (rsp_valid),
        .rsp_opcode        (rsp_opcode),
        .rsp_cqid          (rsp_cqid),
        .write_issued      (write_issued),
        .rdown_issued      (rdown_issued),
        .snoop_answered    (snoop_answered),
        .host_error        (host_error),
        .live_count        (live_count),
        .own_wait_count    (own_wait_count)
    );

    // Line buffer
    wire [511:0] read_data;

    wmb_line_buffer u_line_buffer (
        .clk            (core_clock),
        .rst            (core_reset),
        .scan_en        (scan_en),
        .line_valid     (line_valid),
        .write_line     (write_line),
        .line_mask      (line_mask),
        .line_data      (line_data),
        .h2d_data_valid (h2d_data_valid),
        .h2d_data_cqid  (h2d_data_cqid),
        .h2d_data_data  (h2d_data_data),
        .h2d_arrival_entry (h2d_arrival_entry),
        .h2d_entry      (h2d_entry),
        .h2d_pending    (h2d_pending),
        .h2d_cqid       (h2d_cqid),
        .h2d_take       (h2d_take),
        .h2d_drop       (h2d_drop),
        .h2d_mask       (h2d_mask),
        .read_enable    (read_enable),
        .read_line      (read_line),
        .read_data      (read_data)
    );

    // Host interface
    wmb_host_if u_host_if (
        .clk               (core_clock),
        .rst               (core_reset),
        .scan_en           (scan_en),
        .d2h_req_valid     (d2h_req_valid),
        .d2h_req_opcode    (d2h_req_opcode),
        .d2h_req_addr      (d2h_req_addr),
        .d2h_req_cqid      (d2h_req_cqid),
        .d2h_req_credit    (d2h_req_credit),
        .d2h_data_valid    (d2h_data_valid),
        .d2h_data_fwd      (d2h_data_fwd),
        .d2h_data_tag      (d2h_data_tag),
        .d2h_data_data     (d2h_data_data),
        .d2h_data_credit   (d2h_data_credit),
        .d2h_rsp_valid     (d2h_rsp_valid),
        .d2h_rsp_opcode    (d2h_rsp_opcode),
        .d2h_rsp_uqid      (d2h_rsp_uqid),
        .d2h_rsp_void      (d2h_rsp_void),
        .d2h_rsp_cqid      (d2h_rsp_cqid),
        .d2h_rsp_credit    (d2h_rsp_credit),
        .h2d_req_valid     (h2d_req_valid),
        .h2d_req_opcode    (h2d_req_opcode),
        .h2d_req_addr      (h2d_req_addr),
        .h2d_req_uqid      (h2d_req_uqid),
        .h2d_req_credit    (h2d_req_credit),
        .h2d_rsp_valid     (h2d_rsp_valid),
        .h2d_rsp_opcode    (h2d_rsp_opcode),
        .h2d_rsp_cqid      (h2d_rsp_cqid),
        .h2d_rsp_credit    (h2d_rsp_credit),
        .h2d_data_credit   (h2d_data_credit),
        .h2d_slot_freed    (h2d_take | h2d_drop),
        .req_credits       (req_credits),
        .data_credits      (data_credits),
        .rsp_credits       (rsp_credits),
        .req_credit_used   (req_credit_used),
        .data_credit_used  (data_credit_used),
        .rsp_credit_used   (rsp_credit_used),
        .snoop_valid       (snoop_valid),
        .snoop_addr        (snoop_addr),
        .snoop_uqid        (snoop_uqid),
        .snoop_queued      (snoop_queued),
        .snoop_head_slot   (snoop_head_slot),
        .snoop_pop         (snoop_pop),
        .rsp_valid         (rsp_valid),
        .rsp_opcode        (rsp_opcode),
        .rsp_cqid          (rsp_cqid),
        .direct_issue      (direct_issue),
        .direct_write      (direct_write),
        .direct_cqid       (direct_cqid),
        .line_addr         (line_addr),
        .line_data         (line_data),
        .buffered_valid    (buffered_valid),
        .buffered_opcode   (buffered_opcode),
        .buffered_cqid     (buffered_cqid),
        .buffered_data     (buffered_data),
        .buffered_addr     (buffered_addr),
        .snoop_rsp_valid   (snoop_rsp_valid),
        .snoop_rsp_forward (snoop_rsp_forward),
        .snoop_rsp_void    (snoop_rsp_void),
        .snoop_rsp_cqid    (snoop_rsp_cqid),
        .snoop_rsp_uqid    (snoop_rsp_uqid),
        .read_data         (read_data)
    );

endmodule
