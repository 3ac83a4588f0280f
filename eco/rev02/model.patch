--- a/model/gmp_model.py
+++ b/model/gmp_model.py
@@ -32,6 +32,14 @@
 MARKER_MISSES = 4
 AM_INTERVAL_MINIMUM = 64
 
+# Register map
+IDENTIFIER = 0x474D50
+REVISION = 0x02
+ADDRESS_ID = 0x0000
+ADDRESS_CORE_STATUS = 0x0014
+ADDRESS_ALIGN_LOSS = 0x0020
+COUNTER_MAXIMUM = 0xFFFF
+
 
 def crc(data, width, poly, bits):
     """Bitwise CRC, zero start, most significant bit first."""
@@ -384,6 +392,60 @@
     return edges
 
 
+def id_value(revision=REVISION):
+    return (IDENTIFIER << 8) | revision
+
+
+class StatusRegisters:
+    """CORE_STATUS and ALIGN_LOSS, one rising edge of clk_reg at a time.
+
+    A loss is taken at the edge where it arrives in the management domain. A read returns the value
+    before its edge and clears ALIGN_LOST or the counter there, and a loss on the same edge sets them
+    again. Revision 0x01 has no ALIGN_LOST, so bit 2 reads 0.
+    """
+
+    def __init__(self, revision=REVISION, plant=None):
+        self.revision = revision
+        self.plant = plant
+        self.align_lost = 0
+        self.align_loss = 0
+
+    def edge(self, loss=False, read=None, reset=False, aligned=1, csf=0):
+        """Read data of a read accepted at this edge, else None."""
+        if reset:
+            self.align_lost = 0
+            self.align_loss = 0
+            return None
+        data = None
+        if read == ADDRESS_ID:
+            data = id_value(self.revision)
+        elif read == ADDRESS_CORE_STATUS:
+            lost = self.align_lost if self.revision >= 0x02 else 0
+            data = (lost << 2) | (csf << 1) | aligned
+        elif read == ADDRESS_ALIGN_LOSS:
+            data = self.align_loss
+        if read == ADDRESS_CORE_STATUS:
+            self.align_lost = 0
+        if read == ADDRESS_ALIGN_LOSS:
+            self.align_loss = 0
+        if loss:
+            if not (self.plant == "align-lost" and read == ADDRESS_CORE_STATUS):
+                self.align_lost = 1
+            self.align_loss = min(self.align_loss + 1, COUNTER_MAXIMUM)
+        return data
+
+
+def register_trace(registers, edges, losses=(), reads=None, resets=(), aligned=1, csf=0):
+    """Read data by edge over a number of edges; reads maps an edge to an address."""
+    reads = reads or {}
+    results = {}
+    for edge in range(edges):
+        data = registers.edge(edge in losses, reads.get(edge), edge in resets, aligned, csf)
+        if data is not None:
+            results[edge] = data
+    return results
+
+
 class Fault(Exception):
     pass
 
@@ -529,6 +591,50 @@
     expect(sequence == [("CONTROL", 1), ("CONTROL", 0), ("AM_INTERVAL", 64), ("AM_INTERVAL", 0x2345)],
            f"configuration sequence {sequence}")
     checks += 2
+
+    # Revision 0x02 in ID, and 0x01 before it
+    expect(id_value() == 0x474D5002, f"ID {id_value():08x}")
+    expect(id_value(0x01) == 0x474D5001, f"ID of revision 0x01 {id_value(0x01):08x}")
+    checks += 2
+
+    # ALIGN_LOST stays clear over a quiet spell, with or without alignment
+    status = ADDRESS_CORE_STATUS
+    quiet = register_trace(StatusRegisters(plant=plant), 400, reads={edge: status for edge in range(2, 400, 2)})
+    expect(set(quiet.values()) == {0x1}, f"quiet reads {sorted(set(quiet.values()))}")
+    quiet = register_trace(StatusRegisters(plant=plant), 40, reads={edge: status for edge in range(2, 40, 2)},
+                           aligned=0, csf=1)
+    expect(set(quiet.values()) == {0x2}, f"quiet reads out of alignment {sorted(set(quiet.values()))}")
+    checks += 2
+
+    # Set by a loss, cleared by the read that shows it, and kept while no read comes
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, reads={20: status, 22: status, 30: status})
+    expect(reads == {20: 0x5, 22: 0x1, 30: 0x1}, f"set and cleared: {reads}")
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10, 12, 14}, reads={20: status, 22: status})
+    expect(reads == {20: 0x5, 22: 0x1}, f"three losses before a read: {reads}")
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, reads={20: status, 22: status},
+                           aligned=0, csf=1)
+    expect(reads == {20: 0x6, 22: 0x2}, f"read while out of alignment: {reads}")
+    checks += 3
+
+    # Loss on the edge of a read, and on the edge before one
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20},
+                           reads={18: status, 20: status, 22: status, 24: status})
+    expect(reads == {18: 0x1, 20: 0x1, 22: 0x5, 24: 0x1}, f"loss on the edge of a read: {reads}")
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20}, reads={19: status, 21: status, 23: status})
+    expect(reads == {19: 0x1, 21: 0x5, 23: 0x1}, f"loss on the edge before a read: {reads}")
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={20},
+                           reads={18: ADDRESS_ALIGN_LOSS, 20: ADDRESS_ALIGN_LOSS, 22: ADDRESS_ALIGN_LOSS})
+    expect(reads == {18: 0, 20: 0, 22: 1}, f"loss on the edge of an ALIGN_LOSS read: {reads}")
+    checks += 3
+
+    # The management reset clears both, and revision 0x01 reads no bit 2
+    reads = register_trace(StatusRegisters(plant=plant), 40, losses={10}, resets={15, 16},
+                           reads={20: status, 22: ADDRESS_ALIGN_LOSS})
+    expect(reads == {20: 0x1, 22: 0}, f"management reset: {reads}")
+    reads = register_trace(StatusRegisters(0x01, plant=plant), 40, losses={10, 20},
+                           reads={14: status, 20: status, 22: status, 24: ADDRESS_ID})
+    expect(reads == {14: 0x1, 20: 0x1, 22: 0x1, 24: 0x474D5001}, f"revision 0x01: {reads}")
+    checks += 2
     print(f"self-test: {checks} checks passed")
 
 
@@ -550,7 +656,8 @@
 def main():
     parser = argparse.ArgumentParser(description="GMP mapper reference model")
     parser.add_argument("--self-test", action="store_true", help="check the model and exit non-zero on a fault")
-    parser.add_argument("--plant", choices=["crc8", "crc5", "frame", "stuff", "first-block", "decoy", "writes"],
+    parser.add_argument("--plant",
+                        choices=["crc8", "crc5", "frame", "stuff", "first-block", "decoy", "writes", "align-lost"],
                         help="plant a bad input in the self-test")
     parser.add_argument("--write-cases", metavar="FILE", help="write frames for the testbench")
     parser.add_argument("--frames", nargs="+", type=int, metavar="CM",
