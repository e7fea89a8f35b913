B0 top: STATUS bit 2 (FILL_STALL) sets when the fill-request queue has been
full for 16 cycles running.

u_config counts the cycles in which the registered full flag of the queue
(u_fill.queue_full) is high. The count clears in a cycle without the flag and
stops at 15, and the set term is the flag while the count stands at 15, so it
stays high for as long as the queue stays full. A write of 1 to STATUS bit 2
clears the bit through the existing write-one-to-clear path, and a set in the
same cycle wins.

Registers: u_config.stall_count[3:0] is new. u_config.sticky[2] and
u_fill.queue_full are in the A0 RTL, but synthesis removed u_fill.queue_full
because nothing read it, so the ECO must build it again from
u_fill.u_queue.count (count == 16).

Cost: five spare flops (u_config.stall_count[3:0] and u_fill.queue_full) and
about 25 gates by hand count: 4 for count == 16, 15 for the saturating
increment with its clear, 3 for count == 15, 2 for the set term and 1 to
join it to the D input of u_config.sticky[2], which is in the routed A0
netlist.

--- a/rtl/top/rwp_top.sv
+++ b/rtl/top/rwp_top.sv
@@ -878,6 +878,7 @@
     .fill_error(fill_error),
     .axi_error(axi_error),
     .noc_reset_seen(noc_reset_seen),
+    .queue_full(queue_full),
     .fill_done(fill_done),
     .read_hit(read_hit),
     .read_miss(read_miss),
--- a/rtl/top/rwp_top_config.sv
+++ b/rtl/top/rwp_top_config.sv
@@ -28,6 +28,7 @@
   input  logic                        fill_error,
   input  logic                        axi_error,
   input  logic                        noc_reset_seen,
+  input  logic                        queue_full,
   input  logic [SLICES-1:0]           fill_done,
   input  logic [PORTS-1:0]            read_hit,
   input  logic [PORTS-1:0]            read_miss,
@@ -255,8 +256,23 @@
   assign cfg_prot_valid = protect[3];
   assign cfg_prot_ref = protect[2:0];
 
+  // fill stall, the fill-request queue full for 16 cycles running
+  // the count stops at 15, so the set holds while the queue stays full
+  logic [3:0] stall_count;
+  logic       fill_stall;
+
+  assign fill_stall = queue_full && (stall_count == 4'd15);
+
+  always_ff @(posedge clk) begin
+    if (!queue_full) begin
+      stall_count <= '0;
+    end else if (!fill_stall) begin
+      stall_count <= stall_count + 1'b1;
+    end
+  end
+
   // sticky status bits, where a set wins over a clear
-  assign sticky_set = {4'd0, noc_reset_seen, 1'b0, consume && (head_type == 4'd0 || head_type > PKT_CFG_READ), axi_error};
+  assign sticky_set = {4'd0, noc_reset_seen, fill_stall, consume && (head_type == 4'd0 || head_type > PKT_CFG_READ), axi_error};
   assign sticky_clear = (write_register && (head_address == ADDR_STATUS)) ? head_value[7:0] : 8'd0;
 
   always_ff @(posedge clk) begin
