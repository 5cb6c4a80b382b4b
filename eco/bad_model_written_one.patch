Bad input of make check-fail-eco1-cases: every write of field 0x08 sets bit 1 (strongest).

--- a/model/uwb_acq_model.py
+++ b/model/uwb_acq_model.py
@@ -99,6 +99,8 @@
         if address in FIELDS:
             name, bits = FIELDS[address]
             self.values[name] = value & ((1 << bits) - 1)
+            if address == 0x08:
+                self.values[name] |= 2
             return True
         if CODE_ADDRESS <= address < CODE_ADDRESS + CODE_WORDS:
             self.code[address - CODE_ADDRESS] = value & 0xFFFF
