ECO ahb_crossing on the frozen top, for patch -p1 from the project's root.
The AHB crossing answers every request exactly once, with an acknowledge
that lasts until the request falls; an access ended with ERROR around a
core reset is not performed after it; the parked answer loads only with an
answer. The SRAM hold checks get the early check derate of 1.10. Written
by eco/make_patch.sh from an edited copy of the sources.

--- a/rtl/mrt_ahb_slave.sv
+++ b/rtl/mrt_ahb_slave.sv
@@ -1,11 +1,15 @@
 // AHB-Lite slave in the fabric domain, fabric side of the crossing.
 // A legal word access is held with HREADYOUT low while a four-phase
-// request and acknowledge pair carries it to the core domain. The address
-// and write data are moved into held flops without reset only when the
-// request is raised, and after a fabric reset no request is raised for 32
-// cycles and until the acknowledge is low, so an abandoned access always
+// request and acknowledge pair carries it to the core domain. The request
+// stays high until it is acknowledged, and no request is raised until the
+// previous handshake has completed with the acknowledge low again. The
+// address and write data are moved into held flops without reset only when
+// the request is raised, and after a fabric reset no request is raised for
+// 32 cycles and until the acknowledge is low, so an abandoned access always
 // finishes first. Illegal accesses, and every access while the core domain
-// is in reset, end with the two-cycle ERROR response.
+// is in reset, end with the two-cycle ERROR response; an access whose
+// request is out when the core reset state arrives ends so at once, and its
+// request stays high until the core side has answered it.
 module mrt_ahb_slave (
   input  logic        fab_clk,
   input  logic        fab_rst_n,
@@ -108,15 +112,26 @@
   end
 
   // transfer control
-  assign launch = fab_rst_n && (state_q == LAUNCH) && !core_in_reset && startup_done && !ack_sync;
+  assign launch = fab_rst_n && (state_q == LAUNCH) && !core_in_reset && startup_done && !req_q && !ack_sync;
   assign answer = (state_q == WAIT_ACK) && ack_sync;
 
+  // The request falls only with its acknowledge, also for an access that
+  // has already ended with ERROR.
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+      req_q <= 1'b0;
+    end else if (launch) begin
+      req_q <= 1'b1;
+    end else if (ack_sync) begin
+      req_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       state_q <= IDLE;
       hreadyout_q <= 1'b1;
       hresp_q <= 1'b0;
-      req_q <= 1'b0;
     end else begin
       case (state_q)
         IDLE: begin
@@ -138,13 +153,11 @@
             hresp_q <= 1'b1;
           end else if (launch) begin
             state_q <= WAIT_ACK;
-            req_q <= 1'b1;
           end
         end
 
         WAIT_ACK: begin
           if (answer) begin
-            req_q <= 1'b0;
             if (core_error) begin
               state_q <= ERROR;
               hresp_q <= 1'b1;
@@ -153,7 +166,6 @@
               hreadyout_q <= 1'b1;
             end
           end else if (core_in_reset) begin
-            req_q <= 1'b0;
             state_q <= ERROR;
             hresp_q <= 1'b1;
           end
--- a/rtl/mrt_cfg_bridge.sv
+++ b/rtl/mrt_cfg_bridge.sv
@@ -1,10 +1,13 @@
 // Core side of the AHB crossing and west end of the configuration bus.
-// A request is taken only on a rising edge of the synchronized request seen
-// since the last core reset, and its address and data are read from the
+// Each rising edge of the synchronized request is answered exactly once,
+// and the acknowledge then stays high until the request falls. An edge seen
+// while the core reset state is held to the fabric side is answered with
+// ERROR and not performed, since the fabric side may already have ended
+// that access with ERROR; any other edge goes out on the configuration bus
+// and is answered with the bus response. Address and data are read from the
 // fabric side's held flops, which stay still until the acknowledge has
-// fallen. The answer is parked in flops without reset before the acknowledge
-// rises, and the core reset state is stretched so that the fabric side
-// always sees it.
+// fallen. The answer is parked in flops without reset, which load only on
+// an answer, before the acknowledge rises.
 module mrt_cfg_bridge (
   input  logic        core_clk,
   input  logic        core_reset_n,
@@ -30,10 +33,13 @@
   input  logic [31:0] bus_rsp_rdata
 );
 
-  localparam int RESET_HOLD = 8;
+  localparam int RESET_HOLD = 16;
 
   logic                          req_sync;
   logic                          req_seen_q;
+  logic                          req_edge;
+  logic                          refuse;
+  logic                          respond;
   logic                          ack_q;
   logic                          rsp_clk;
   logic                          error_q;
@@ -48,48 +54,59 @@
     .q(req_sync)
   );
 
-  // A request that is already high when the core leaves reset belongs to an
-  // access that the fabric side has ended with ERROR, so we start with the
-  // request marked as seen.
-  always_ff @(posedge core_clk) begin
-    if (!core_reset_n) begin
-      req_seen_q <= 1'b1;
-    end else begin
-      req_seen_q <= req_sync;
-    end
-  end
+  assign req_edge = core_reset_n & req_sync & !req_seen_q;
 
-  assign bus_req_valid = req_sync & !req_seen_q;
+  // An edge seen while the reset state is held is refused, all others go
+  // out on the bus.
+  assign refuse = req_edge & reset_state_q;
+  assign bus_req_valid = req_edge & !reset_state_q;
   assign bus_req_write = fab_write;
   assign bus_req_addr = fab_addr;
   assign bus_req_wdata = fab_wdata;
 
-  // acknowledge
+  // An answer: the bus response of a performed edge, or a refusal.
+  assign respond = core_reset_n & !ack_q & (bus_rsp_valid | refuse);
+
+  // Handshake. Out of reset, a request is seen once it has been high for a
+  // cycle, and the acknowledge rises with its answer and stays until the
+  // request falls. A core reset leaves an answered request answered, so
+  // that its acknowledge lasts until the request falls, and marks an
+  // unanswered one as unseen: a performed edge loses its bus response in
+  // the reset, so after the reset that request is refused.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      ack_q <= 1'b0;
+      req_seen_q <= req_sync & ack_q;
+      ack_q <= req_sync & ack_q;
     end else begin
-      ack_q <= bus_rsp_valid | (ack_q & req_sync);
+      req_seen_q <= req_sync;
+      ack_q <= req_sync & (ack_q | respond);
     end
   end
 
   // parked answer
+  // The gate also opens in reset, like every gate here, so the load is
+  // qualified again: a reset must not change the answer while the fabric
+  // side may be taking it.
   mrt_clock_gate u_rsp_gate (
     .clk(core_clk),
-    .enable(bus_rsp_valid | !core_reset_n),
+    .enable(respond | !core_reset_n),
     .test_enable(scan_en),
     .gated_clk(rsp_clk)
   );
 
   always_ff @(posedge rsp_clk) begin
-    error_q <= bus_rsp_error;
-    rdata_q <= bus_rsp_rdata;
+    if (respond) begin
+      error_q <= refuse | bus_rsp_error;
+      rdata_q <= refuse ? '0 : bus_rsp_rdata;
+    end
   end
 
   // reset state for the fabric side
   // A core reset may last only two core_clk cycles here, less than one
-  // fab_clk period, so we hold the state for seven more edges to make sure
-  // that the fabric synchronizer sees it.
+  // fab_clk period, so the state is held for RESET_HOLD edges after the
+  // reset: long enough for the fabric synchronizer to see it, and for a
+  // request that the fabric side raised before it saw the state to cross
+  // and be refused.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       hold_count_q <= '1;
--- a/rtl/mrt_cfg_stage.sv
+++ b/rtl/mrt_cfg_stage.sv
@@ -82,6 +82,8 @@
                      | ({32{odd_rsp_valid}} & odd_rsp_rdata);
 
   // response register
+  // The gate also opens in reset, so the data flops load only with a
+  // response, to keep an answer on its way west still through a reset.
   mrt_clock_gate u_rsp_gate (
     .clk(core_clk),
     .enable(rsp_valid_d | !core_reset_n),
@@ -98,8 +100,10 @@
   end
 
   always_ff @(posedge rsp_clk) begin
-    rsp_error_q <= rsp_error_d;
-    rsp_rdata_q <= rsp_rdata_d;
+    if (rsp_valid_d) begin
+      rsp_error_q <= rsp_error_d;
+      rsp_rdata_q <= rsp_rdata_d;
+    end
   end
 
   assign west_rsp_valid = rsp_valid_q;
--- a/constraints/mrt_top.sdc
+++ b/constraints/mrt_top.sdc
@@ -44,11 +44,15 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
 
-# The SRAMs have only a typical view, so they get twice the usual derate.
+# The SRAMs have only a typical view, so they get twice the usual derate,
+# on their delays and on their checks. The tool applies the late check
+# factor to setup checks and the early one to hold checks, so both are set:
+# the SRAM hold time of 50 ps is judged as 55 ps at every corner.
 set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
 set_timing_derate -early 0.90 -cell_delay $srams
 set_timing_derate -late 1.10 -cell_delay $srams
 set_timing_derate -late 1.10 -cell_check $srams
+set_timing_derate -early 1.10 -cell_check $srams
 
 # Drivers and loads
 proc mrt_ports {direction patterns} {
