Release 1.2 reference model: STICKY keeps what it showed from a core reset until the next
accepted START or an AXI reset, and a refused START leaves it so.

--- a/model/fmt_model.sv
+++ b/model/fmt_model.sv
@@ -412,15 +412,21 @@
   // All channels of the top
   class fmt_model;
     fmt_channel_model channel[CHANNELS];
+    bit sticky_frozen;
+    logic [31:0] sticky_kept;
 
     function new();
       for (int c = 0; c < CHANNELS; c++) channel[c] = new();
+      sticky_frozen = 1'b0;
+      sticky_kept = '0;
     endfunction
 
     function fmt_model copy();
       fmt_model other;
       other = new();
       for (int c = 0; c < CHANNELS; c++) other.channel[c] = channel[c].copy();
+      other.sticky_frozen = sticky_frozen;
+      other.sticky_kept = sticky_kept;
       return other;
     endfunction
 
@@ -428,10 +434,30 @@
       for (int c = 0; c < CHANNELS; c++) channel[c].reset();
     endfunction
 
+    // A core reset clears the channels, while STICKY keeps what it showed until the next
+    // accepted START or an AXI reset. A refused START leaves it frozen.
+    function void core_reset();
+      sticky_kept = sticky();
+      sticky_frozen = 1'b1;
+      reset();
+    endfunction
+
+    // An AXI reset ends the freeze, and STICKY follows the channels again
+    function void axi_reset();
+      sticky_frozen = 1'b0;
+    endfunction
+
     function void start(logic [7:0] enables);
+      sticky_frozen = 1'b0;
       for (int c = 0; c < CHANNELS; c++) channel[c].start(enables[c]);
     endfunction
 
+    // An accepted START whose run ends before its first vector
+    function void clear_sticky();
+      sticky_frozen = 1'b0;
+      for (int c = 0; c < CHANNELS; c++) channel[c].clear_sticky();
+    endfunction
+
     function void finish();
       for (int c = 0; c < CHANNELS; c++) channel[c].finish();
     endfunction
@@ -471,6 +497,7 @@
     // STICKY register layout
     function logic [31:0] sticky();
       logic [31:0] value;
+      if (sticky_frozen) return sticky_kept;
       value = '0;
       for (int c = 0; c < CHANNELS; c++) begin
         value[c] = channel[c].sticky_clamp;
