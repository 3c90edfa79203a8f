diff --git a/tb/scan_chains.py b/tb/scan_chains.py
--- a/tb/scan_chains.py
+++ b/tb/scan_chains.py
@@ -74,6 +74,7 @@ def main():
     parser.add_argument("netlist")
     parser.add_argument("--top", default="defect_detector")
     parser.add_argument("-o", "--output", required=True, help="hex lengths, one line per chain")
+    parser.add_argument("--used", help="used spare flops: name, register, chain output port")
     args = parser.parse_args()
 
     ports, instances = read_netlist(args.netlist, args.top)
@@ -83,12 +84,23 @@ def main():
             if pin in OUTPUT_PINS:
                 drivers[net] = name
 
+    # Used spares join the chain that the change stitched them into
+    used = {}
+    if args.used:
+        for line in open(args.used):
+            fields = line.split()
+            if fields:
+                port = re.fullmatch(r"scan_out\[(\d+)\]", fields[2])
+                if port is None or fields[0] not in instances:
+                    sys.exit("scan_chains: bad used spare line: %s" % line.strip())
+                used[fields[0]] = int(port.group(1))
+
     flops = Counter()
     falling = Counter()
     try:
         for name, (cell, pins) in instances.items():
             # Spare flip-flops stand outside the chains until a change uses one
-            if SCAN_FLOP.search(cell) and not name.startswith("spare_"):
+            if SCAN_FLOP.search(cell) and not name.startswith("spare_") or name in used:
                 root, inversions = clock_root(pins["CLK"], ports, drivers, instances)
                 flops[root] += 1
                 falling[root] += inversions % 2
@@ -99,11 +111,12 @@ def main():
     if strays:
         sys.exit("scan_chains: flops on clocks without a chain: %s" % ", ".join(sorted(strays)))
 
+    grown = Counter(used.values())
     lengths = {}
     for clock, chains in CHAIN_PLAN.items():
-        total = flops[clock]
+        total = flops[clock] - sum(grown[chain] for chain in chains)
         for index, chain in enumerate(chains):
-            lengths[chain] = total // len(chains) + (index < total % len(chains))
+            lengths[chain] = total // len(chains) + (index < total % len(chains)) + grown[chain]
 
     with open(args.output, "w") as out:
         for chain in sorted(lengths):
