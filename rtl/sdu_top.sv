// Lizardite-SDU top level

module sdu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [63:0]  ing0_data,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [63:0]  ing1_data,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [63:0]  ing2_data,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [63:0]  ing3_data,
  output logic         dsp0_valid,
  input  logic         dsp0_ready,
  output logic [127:0] dsp0_data,
  output logic         dsp1_valid,
  input  logic         dsp1_ready,
  output logic [127:0] dsp1_data,
  output logic         dsp2_valid,
  input  logic         dsp2_ready,
  output logic [127:0] dsp2_data,
  output logic         dsp3_valid,
  input  logic         dsp3_ready,
  output logic [127:0] dsp3_data,
  output logic         dsp4_valid,
  input  logic         dsp4_ready,
  output logic [127:0] dsp4_data,
  output logic         dsp5_valid,
  input  logic         dsp5_ready,
  output logic [127:0] dsp5_data,
  output logic         dsp6_valid,
  input  logic         dsp6_ready,
  output logic [127:0] dsp6_data,
  output logic         dsp7_valid,
  input  logic         dsp7_ready,
  output logic [127:0] dsp7_data,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic [3:0]        bank_reset_n;
  logic [3:0]        unit_reset_n;
  logic              crossing_reset_n;
  logic              pclk_bus_reset_n;
  logic              pclk_core_reset_n;

  logic [3:0]        ing_valid;
  logic [3:0]        ing_ready;
  logic [3:0][63:0]  ing_data;
  logic [3:0]        head_valid;
  logic [3:0]        head_ready;
  logic [3:0][1:0]   head_partition;
  logic [3:0][8:0]   head_index;
  logic [3:0][19:0]  head_incr;
  logic [3:0][31:0]  head_source;

  logic [3:0]        crossbar_valid;
  logic [3:0]        crossbar_ready;
  logic [3:0][8:0]   crossbar_index;
  logic [3:0][19:0]  crossbar_incr;
  logic [3:0][31:0]  crossbar_source;
  logic [3:0]        upd_valid;
  logic [3:0]        upd_ready;
  logic [3:0][8:0]   upd_index;
  logic [3:0][19:0]  upd_incr;
  logic [3:0][31:0]  upd_source;
  logic [3:0]        fire_valid;
  logic [3:0]        fire_ready;
  logic [3:0][1:0]   fire_code;
  logic [3:0][1:0]   fire_class;
  logic [3:0][9:0]   fire_task;
  logic [3:0][8:0]   fire_index;
  logic [3:0][31:0]  fire_source;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_ready;
  logic [2:0]        cfg_op;
  logic [8:0]        cfg_index;
  logic [39:0]       cfg_data;
  logic [3:0]        rsp_valid;
  logic [3:0][39:0]  rsp_data;

  logic [2:0]        class_valid;
  logic [2:0][9:0]   class_task;
  logic [2:0]        class_pop;
  logic              errlog_pop_request;
  logic              errlog_pop_done;
  logic              errlog_pop_valid;
  logic [54:0]       errlog_pop_data;
  logic [6:0]        errlog_level;
  logic [31:0]       error_count;

  logic              table_read_valid;
  logic [9:0]        table_read_task;
  logic [127:0]      table_read_data;
  logic [3:0]        bank_block;
  logic              desc_write_request;
  logic [9:0]        desc_write_task;
  logic [127:0]      desc_write_data;
  logic              desc_write_done;

  logic [7:0]        dsp_valid;
  logic [7:0]        dsp_ready;
  logic [7:0][127:0] dsp_data;

  // Resets
  sdu_reset u_reset (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .bank_reset_n      (bank_reset_n),
    .unit_reset_n      (unit_reset_n),
    .crossing_reset_n  (crossing_reset_n),
    .pclk_bus_reset_n  (pclk_bus_reset_n),
    .pclk_core_reset_n (pclk_core_reset_n)
  );

  // Ingress ports
  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_data = {ing3_data, ing2_data, ing1_data, ing0_data};
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  for (genvar i = 0; i < 4; i++) begin : g_ingress
    sdu_ingress u_ingress (
      .clk            (clk),
      .rst_n          (unit_reset_n[0]),
      .ing_valid      (ing_valid[i]),
      .ing_ready      (ing_ready[i]),
      .ing_data       (ing_data[i]),
      .head_valid     (head_valid[i]),
      .head_ready     (head_ready[i]),
      .head_partition (head_partition[i]),
      .head_index     (head_index[i]),
      .head_incr      (head_incr[i]),
      .head_source    (head_source[i])
    );
  end

  sdu_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (unit_reset_n[0]),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_partition (head_partition),
    .head_index     (head_index),
    .head_incr      (head_incr),
    .head_source    (head_source),
    .upd_valid      (crossbar_valid),
    .upd_ready      (crossbar_ready),
    .upd_index      (crossbar_index),
    .upd_incr       (crossbar_incr),
    .upd_source     (crossbar_source)
  );

  // Repeat the east column's updates beside its spine pins. The crossbar
  // output register can't sit next to both its arbiter and those pins, and
  // upd_ready must reach the repeater within the port budget.
  for (genvar b = 0; b < 4; b++) begin : g_update
    if (b % 2 == 1) begin : g_repeater
      sdu_repeater #(
        .WIDTH (61)
      ) u_repeater (
        .clk       (clk),
        .rst_n     (bank_reset_n[b]),
        .in_valid  (crossbar_valid[b]),
        .in_ready  (crossbar_ready[b]),
        .in_data   ({crossbar_source[b], crossbar_incr[b], crossbar_index[b]}),
        .out_valid (upd_valid[b]),
        .out_ready (upd_ready[b]),
        .out_data  ({upd_source[b], upd_incr[b], upd_index[b]})
      );
    end else begin : g_direct
      assign upd_valid[b] = crossbar_valid[b];
      assign crossbar_ready[b] = upd_ready[b];
      assign upd_index[b] = crossbar_index[b];
      assign upd_incr[b] = crossbar_incr[b];
      assign upd_source[b] = crossbar_source[b];
    end
  end

  // Counter-bank partitions, partition b holds the counters with index[1:0] = b

  sdu_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_reset_n[0]),
    .upd_valid   (upd_valid[0]),
    .upd_ready   (upd_ready[0]),
    .upd_index   (upd_index[0]),
    .upd_incr    (upd_incr[0]),
    .upd_source  (upd_source[0]),
    .fire_valid  (fire_valid[0]),
    .fire_ready  (fire_ready[0]),
    .fire_code   (fire_code[0]),
    .fire_class  (fire_class[0]),
    .fire_task   (fire_task[0]),
    .fire_index  (fire_index[0]),
    .fire_source (fire_source[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_op      (cfg_op),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .rsp_valid   (rsp_valid[0]),
    .rsp_data    (rsp_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  sdu_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_reset_n[1]),
    .upd_valid   (upd_valid[1]),
    .upd_ready   (upd_ready[1]),
    .upd_index   (upd_index[1]),
    .upd_incr    (upd_incr[1]),
    .upd_source  (upd_source[1]),
    .fire_valid  (fire_valid[1]),
    .fire_ready  (fire_ready[1]),
    .fire_code   (fire_code[1]),
    .fire_class  (fire_class[1]),
    .fire_task   (fire_task[1]),
    .fire_index  (fire_index[1]),
    .fire_source (fire_source[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_op      (cfg_op),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .rsp_valid   (rsp_valid[1]),
    .rsp_data    (rsp_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  sdu_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_reset_n[2]),
    .upd_valid   (upd_valid[2]),
    .upd_ready   (upd_ready[2]),
    .upd_index   (upd_index[2]),
    .upd_incr    (upd_incr[2]),
    .upd_source  (upd_source[2]),
    .fire_valid  (fire_valid[2]),
    .fire_ready  (fire_ready[2]),
    .fire_code   (fire_code[2]),
    .fire_class  (fire_class[2]),
    .fire_task   (fire_task[2]),
    .fire_index  (fire_index[2]),
    .fire_source (fire_source[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_op      (cfg_op),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .rsp_valid   (rsp_valid[2]),
    .rsp_data    (rsp_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  sdu_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_reset_n[3]),
    .upd_valid   (upd_valid[3]),
    .upd_ready   (upd_ready[3]),
    .upd_index   (upd_index[3]),
    .upd_incr    (upd_incr[3]),
    .upd_source  (upd_source[3]),
    .fire_valid  (fire_valid[3]),
    .fire_ready  (fire_ready[3]),
    .fire_code   (fire_code[3]),
    .fire_class  (fire_class[3]),
    .fire_task   (fire_task[3]),
    .fire_index  (fire_index[3]),
    .fire_source (fire_source[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_op      (cfg_op),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .rsp_valid   (rsp_valid[3]),
    .rsp_data    (rsp_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The flow stitches the chains of the top's own flops
  assign scan_out[20:16] = '0;

  // Fire queues and error log
  sdu_fire_queue u_fire_queue (
    .clk                (clk),
    .rst_n              (unit_reset_n[1]),
    .fire_valid         (fire_valid),
    .fire_ready         (fire_ready),
    .fire_code          (fire_code),
    .fire_class         (fire_class),
    .fire_task          (fire_task),
    .fire_index         (fire_index),
    .fire_source        (fire_source),
    .head_valid         (class_valid),
    .head_task          (class_task),
    .head_pop           (class_pop),
    .errlog_pop_request (errlog_pop_request),
    .errlog_pop_done    (errlog_pop_done),
    .errlog_pop_valid   (errlog_pop_valid),
    .errlog_pop_data    (errlog_pop_data),
    .errlog_level       (errlog_level),
    .error_count        (error_count)
  );

  // Descriptor table and dispatch
  sdu_descriptor_table u_descriptor_table (
    .clk           (clk),
    .rst_n         (unit_reset_n[2]),
    .read_valid    (table_read_valid),
    .read_task     (table_read_task),
    .read_data     (table_read_data),
    .write_request (desc_write_request),
    .write_task    (desc_write_task),
    .write_data    (desc_write_data),
    .write_done    (desc_write_done),
    .bank_block    (bank_block)
  );

  sdu_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (unit_reset_n[2]),
    .scan_en    (scan_en),
    .head_valid (class_valid),
    .head_task  (class_task),
    .head_pop   (class_pop),
    .read_valid (table_read_valid),
    .read_task  (table_read_task),
    .read_data  (table_read_data),
    .bank_block (bank_block),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_data   (dsp_data)
  );

  // Cluster ports

  assign dsp_ready = {dsp7_ready, dsp6_ready, dsp5_ready, dsp4_ready, dsp3_ready, dsp2_ready, dsp1_ready, dsp0_ready};
  assign dsp0_valid = dsp_valid[0];
  assign dsp1_valid = dsp_valid[1];
  assign dsp2_valid = dsp_valid[2];
  assign dsp3_valid = dsp_valid[3];
  assign dsp4_valid = dsp_valid[4];
  assign dsp5_valid = dsp_valid[5];
  assign dsp6_valid = dsp_valid[6];
  assign dsp7_valid = dsp_valid[7];
  assign dsp0_data = dsp_data[0];
  assign dsp1_data = dsp_data[1];
  assign dsp2_data = dsp_data[2];
  assign dsp3_data = dsp_data[3];
  assign dsp4_data = dsp_data[4];
  assign dsp5_data = dsp_data[5];
  assign dsp6_data = dsp_data[6];
  assign dsp7_data = dsp_data[7];

  // APB slave and registers
  sdu_apb u_apb (
    .pclk               (pclk),
    .pclk_bus_reset_n   (pclk_bus_reset_n),
    .pclk_core_reset_n  (pclk_core_reset_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .rst_n              (unit_reset_n[3]),
    .crossing_reset_n   (crossing_reset_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_op             (cfg_op),
    .cfg_index          (cfg_index),
    .cfg_data           (cfg_data),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .desc_write_request (desc_write_request),
    .desc_write_task    (desc_write_task),
    .desc_write_data    (desc_write_data),
    .desc_write_done    (desc_write_done),
    .errlog_pop_request (errlog_pop_request),
    .errlog_pop_done    (errlog_pop_done),
    .errlog_pop_valid   (errlog_pop_valid),
    .errlog_pop_data    (errlog_pop_data),
    .errlog_level       (errlog_level),
    .error_count        (error_count)
  );

endmodule
