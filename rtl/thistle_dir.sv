// Top of the sharer-vector compression slice: reset synchronizers and the units of the request
// pipeline, directory array, pool, pending table and AHB register path.
module thistle_dir
  import thistle_pkg::*;
#(
  parameter int PEND_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [79:0]  req_data,

  output logic         rsp_valid,
  output logic [47:0]  rsp_data,

  output logic         inv_valid,
  input  logic         inv_ready,
  output logic [319:0] inv_data,

  input  logic         ack_valid,
  input  logic [15:0]  ack_data,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [15:0]  cmp_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan enable and chain inputs are taken up by the scan flops that the flow inserts.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ahb_reset;
  logic core_reset_ahb;
  logic ahb_reset_core;

  thistle_reset_sync core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  thistle_reset_sync ahb_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (ahb_reset)
  );

  thistle_reset_sync core_reset_ahb_sync (
    .clk       (hclk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_ahb)
  );

  thistle_reset_sync ahb_reset_core_sync (
    .clk       (clk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (ahb_reset_core)
  );

  // registers
  logic         hash;
  logic [3:0]   slice;
  logic         inject;
  logic         inject_taken;
  logic [255:0] present;
  logic         sweep;
  logic [7:0]   sweep_row;
  logic         live;
  logic         pending_full;
  logic [8:0]   pool_in_use;
  logic [8:0]   pool_peak;
  logic         entry_parity_error;
  logic [1:0]   error_bank;
  logic [7:0]   error_set;
  logic [1:0]   error_way;
  logic         request_parity_error;
  logic         ack_dropped;

  logic         access_valid;
  logic [3:0]   access_address;
  logic         access_write;
  logic [31:0]  access_data;
  logic [31:0]  access_read_data;
  logic         access_error;

  logic         bridge_request;
  logic [3:0]   bridge_address;
  logic         bridge_write;
  logic [31:0]  bridge_data;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_response_data;
  logic         bridge_response_error;

  thistle_ahb ahb (
    .hclk            (hclk),
    .reset           (ahb_reset),
    .core_reset      (core_reset_ahb),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .request         (bridge_request),
    .request_address (bridge_address),
    .request_write   (bridge_write),
    .request_data    (bridge_data),
    .acknowledge     (bridge_acknowledge),
    .response_data   (bridge_response_data),
    .response_error  (bridge_response_error)
  );

  thistle_bridge bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .ahb_reset       (ahb_reset_core),
    .request         (bridge_request),
    .request_address (bridge_address),
    .request_write   (bridge_write),
    .request_data    (bridge_data),
    .acknowledge     (bridge_acknowledge),
    .response_data   (bridge_response_data),
    .response_error  (bridge_response_error),
    .access_valid    (access_valid),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_data     (access_data),
    .read_data       (access_read_data),
    .access_error    (access_error)
  );

  thistle_regs regs (
    .clk                  (clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .access_valid         (access_valid),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_data          (access_data),
    .read_data            (access_read_data),
    .access_error         (access_error),
    .core_busy            (core_reset | sweep),
    .live                 (live),
    .pend_full            (pending_full),
    .pool_in_use          (pool_in_use),
    .pool_peak            (pool_peak),
    .entry_parity_error   (entry_parity_error),
    .error_bank           (error_bank),
    .error_set            (error_set),
    .error_way            (error_way),
    .request_parity_error (request_parity_error),
    .ack_dropped          (ack_dropped),
    .inject_taken         (inject_taken),
    .hash                 (hash),
    .slice                (slice),
    .inject               (inject),
    .present              (present)
  );

  // issue
  logic        pool_bubble;
  logic        issue_valid;
  logic [3:0]  issue_opcode;
  logic [7:0]  issue_node;
  logic [15:0] issue_tag;
  logic [35:0] issue_line;
  logic [1:0]  issue_bank;
  logic [7:0]  issue_set;
  logic        issue_error;

  thistle_issue issue (
    .clk                (clk),
    .reset              (core_reset),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .hash               (hash),
    .slice              (slice),
    .pool_bubble        (pool_bubble),
    .sweep              (sweep),
    .sweep_row          (sweep_row),
    .live               (live),
    .issue_valid        (issue_valid),
    .issue_opcode       (issue_opcode),
    .issue_node         (issue_node),
    .issue_tag          (issue_tag),
    .issue_line         (issue_line),
    .issue_bank         (issue_bank),
    .issue_set          (issue_set),
    .issue_error        (issue_error),
    .issue_parity_error (request_parity_error)
  );

  // directory array
  logic        read_request;
  logic        read_granted;
  logic [WAYS-1:0][63:0] read_word;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_set;
  logic [1:0]  write_way;
  logic [63:0] write_word;
  logic        release_valid;
  logic [1:0]  release_bank;

  thistle_dir_array dir_array (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .sweep         (sweep),
    .sweep_row     (sweep_row),
    .read_request  (read_request),
    .read_bank     (issue_bank),
    .read_set      (issue_set),
    .read_granted  (read_granted),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_set     (write_set),
    .write_way     (write_way),
    .write_word    (write_word),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .read_word     (read_word)
  );

  // pool
  logic         pool_read_enable;
  logic [7:0]   pool_read_index;
  logic [255:0] pool_read_vector;
  logic         pool_write_enable;
  logic [7:0]   pool_write_index;
  logic [255:0] pool_write_vector;
  logic         pool_free_valid;
  logic [7:0]   pool_free_index;
  logic         pool_alloc;
  logic         pool_release;
  logic [7:0]   pool_release_index;

  thistle_pool pool (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .read_enable   (pool_read_enable),
    .read_index    (pool_read_index),
    .read_vector   (pool_read_vector),
    .write_enable  (pool_write_enable),
    .write_index   (pool_write_index),
    .write_vector  (pool_write_vector),
    .free_valid    (pool_free_valid),
    .free_index    (pool_free_index),
    .alloc         (pool_alloc),
    .release_valid (pool_release),
    .release_index (pool_release_index),
    .in_use        (pool_in_use),
    .peak          (pool_peak)
  );

  // pending table
  logic [1:0]   busy_bank;
  logic [7:0]   busy_set;
  logic [3:0]   busy_ways;
  logic [35:0]  lookup_line;
  logic [7:0]   lookup_node;
  logic         lookup_hit;
  logic         lookup_node_in_mask;
  logic [5:0]   pending_free;
  logic         alloc_valid;
  logic [255:0] alloc_mask;
  logic [35:0]  alloc_line;
  logic [1:0]   alloc_bank;
  logic [7:0]   alloc_set;
  logic [1:0]   alloc_way;
  logic [1:0]   alloc_kind;
  logic [7:0]   alloc_requester;
  logic [8:0]   alloc_count;
  logic [4:0]   alloc_index;

  thistle_pending #(
    .DEPTH (PEND_DEPTH)
  ) pending (
    .clk                 (clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .slice               (slice),
    .lookup_line         (lookup_line),
    .lookup_node         (lookup_node),
    .lookup_hit          (lookup_hit),
    /* verilator lint_off PINCONNECTEMPTY */
    .lookup_index        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lookup_node_in_mask (lookup_node_in_mask),
    .lookup_bank         (busy_bank),
    .lookup_set          (busy_set),
    .busy_ways           (busy_ways),
    .free_count          (pending_free),
    .full                (pending_full),
    .alloc_valid         (alloc_valid),
    .alloc_mask          (alloc_mask),
    .alloc_line          (alloc_line),
    .alloc_bank          (alloc_bank),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .alloc_kind          (alloc_kind),
    .alloc_requester     (alloc_requester),
    .alloc_count         (alloc_count),
    .alloc_index         (alloc_index),
    .inv_valid           (inv_valid),
    .inv_ready           (inv_ready),
    .inv_data            (inv_data),
    .ack_valid           (ack_valid),
    .ack_data            (ack_data),
    .cmp_valid           (cmp_valid),
    .cmp_ready           (cmp_ready),
    .cmp_data            (cmp_data),
    .ack_dropped         (ack_dropped)
  );

  // request pipeline
  thistle_pipeline pipeline (
    .clk                 (clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .hash                (hash),
    .inject              (inject),
    .inject_taken        (inject_taken),
    .present             (present),
    .issue_valid         (issue_valid),
    .issue_opcode        (issue_opcode),
    .issue_node          (issue_node),
    .issue_tag           (issue_tag),
    .issue_line          (issue_line),
    .issue_bank          (issue_bank),
    .issue_set           (issue_set),
    .issue_error         (issue_error),
    .pool_bubble         (pool_bubble),
    .read_request        (read_request),
    .read_granted        (read_granted),
    .read_word           (read_word),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_set           (write_set),
    .write_way           (write_way),
    .write_word          (write_word),
    .release_valid       (release_valid),
    .release_bank        (release_bank),
    .pool_read_enable    (pool_read_enable),
    .pool_read_index     (pool_read_index),
    .pool_read_vector    (pool_read_vector),
    .pool_write_enable   (pool_write_enable),
    .pool_write_index    (pool_write_index),
    .pool_write_vector   (pool_write_vector),
    .pool_free_valid     (pool_free_valid),
    .pool_free_index     (pool_free_index),
    .pool_alloc          (pool_alloc),
    .pool_release        (pool_release),
    .pool_release_index  (pool_release_index),
    .busy_bank           (busy_bank),
    .busy_set            (busy_set),
    .busy_ways           (busy_ways),
    .lookup_line         (lookup_line),
    .lookup_node         (lookup_node),
    .lookup_hit          (lookup_hit),
    .lookup_node_in_mask (lookup_node_in_mask),
    .pending_free        (pending_free),
    .alloc_valid         (alloc_valid),
    .alloc_mask          (alloc_mask),
    .alloc_line          (alloc_line),
    .alloc_bank          (alloc_bank),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .alloc_kind          (alloc_kind),
    .alloc_requester     (alloc_requester),
    .alloc_count         (alloc_count),
    .alloc_index         (alloc_index),
    .entry_parity_error  (entry_parity_error),
    .error_bank          (error_bank),
    .error_set           (error_set),
    .error_way           (error_way),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data)
  );

endmodule
