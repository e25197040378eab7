--- a/rtl/mqe_chain_walker.sv
+++ b/rtl/mqe_chain_walker.sv
@@ -188,7 +188,7 @@
   assign read_data = data_odd ? odd_read_data : even_read_data;
 
   // the late select on the end-of-list flag
-  assign walk_end = data_end_always || (read_data[127] && data_end_if_flag);
+  assign walk_end = data_end_always || read_data[127];
   assign select_same = data_valid && !walk_end;
   assign select_next = data_valid && walk_end;
   assign present_start = !data_valid && !retry_valid && !walk_valid && next_valid;
@@ -537,7 +537,7 @@
     push_entry.last = walk_end;
     push_entry.empty = 1'b0;
     push_entry.aborted = 1'b0;
-    push_entry.early_end = 1'b0;
+    push_entry.early_end = read_data[127] && !data_end_always && !data_end_if_flag;
     if (chain_abort) begin
       push_entry.element = '0;
       push_entry.last = 1'b1;
@@ -549,6 +549,7 @@
       push_entry.id = context_id[abort_context];
       push_entry.index = context_index[abort_context];
       push_entry.function_code = context_function[abort_context];
+      push_entry.early_end = 1'b0;
       push_entry.last = 1'b1;
       push_entry.empty = 1'b1;
       push_entry.aborted = 1'b1;
--- a/rtl/mqe_frame_walker.sv
+++ b/rtl/mqe_frame_walker.sv
@@ -162,7 +162,7 @@
   end
 
   // the late select: only the end-of-list flag of the arriving word
-  assign walk_end = data_end_always || (pool_read_data[127] && data_end_if_flag);
+  assign walk_end = data_end_always || pool_read_data[127];
   assign select_same = pool_read_valid && (data_header || !walk_end);
   assign select_next = pool_read_valid && !data_header && walk_end;
   assign present_start = !pool_read_valid && !retry_valid && !walk_valid && next_any_valid;
@@ -302,7 +302,7 @@
     push_entry.descriptor.last = walk_end && !data_chain;
     push_entry.descriptor.empty = data_empty;
     push_entry.descriptor.aborted = 1'b0;
-    push_entry.descriptor.early_end = 1'b0;
+    push_entry.descriptor.early_end = pool_read_data[127] && !data_end_always && !data_end_if_flag;
   end
 
   // output queue, head in entry 0
