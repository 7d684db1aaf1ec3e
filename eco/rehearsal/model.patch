Rehearsal fix, reference model: the last-best flag in bit 126 of the result.

--- a/model/ame_model.py
+++ b/model/ame_model.py
@@ -144,6 +144,7 @@
     word |= (best & 3) << 122
     word |= int(bool(error)) << 124
     word |= int(bool(bi)) << 125
+    word |= int((iterations & 3) == 3 and (best & 3) == 2) << 126
     return word
 
 
@@ -157,6 +158,7 @@
         "best": get_field(word, 122, 2),
         "error": get_field(word, 124, 1),
         "bi": get_field(word, 125, 1),
+        "last_best": get_field(word, 126, 1),
     }
 
 
