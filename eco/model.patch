--- a/model/axe_model.py
+++ b/model/axe_model.py
@@ -302,14 +302,20 @@
     # TTL out, decrement
     if ctx.ttl_out:
         hdr[outer_ttl_place(cfg)] = hdr[inner_ttl_place(cfg, shift)]
+    expired = False
     if ctx.dec_ttl:
-        place = inner_ttl_place(cfg, shift)
-        hdr[place] = max(0, hdr[place] - 1)
+        place = cfg.corrected(cfg.ttl_offset, shift)
+        if 0 <= place < HDR_BYTES:
+            expired = hdr[place] <= 1
+            hdr[place] = max(0, hdr[place] - 1)
 
     # Set-field slots
     for field, value in ctx.slot:
         write_field(cfg, hdr, field, value, shift)
 
+    # An expired TTL drops the packet with no port, group or queue
+    if expired:
+        return None, None, None, True
     port = None if ctx.group is not None else ctx.output
     drop = ctx.output is None and ctx.group is None
     return port, ctx.group, ctx.queue, drop
