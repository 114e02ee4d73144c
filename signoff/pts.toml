# ==============================================================================
# pts.toml  signoff configuration of the PTS block
# ==============================================================================

include = "signoff/pts.limits.toml"
design  = "design.json"

# A flat block of about 100,000 instances with eight macros; every tool gets
# three times its usual time.
patience = 3

# ------------------------------------------------------------------------------
# Views from the flow
# ------------------------------------------------------------------------------
[files]
synth = "build/pts/1_synth.v"
odb   = "build/pts/6_final.odb"
gds   = "build/pts/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/pts_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pts_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The chains are stitched after global placement; the RTL declares the ports
# and ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "pts_assoc"
text   = ["default: begin"]
reason = "the association state has seven codes in three bits, and no input leads to the eighth"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Power of the workload at the typical corner, the clock network and the
# whole block (doc/plan.rst, section 5.3)
[[goal]]
figure = "clock_power_mw"
max    = 40

[[goal]]
figure = "power_mw"
max    = 105

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The chip feeds the block's TopMetal1 stripes from its own TopMetal2 straps,
# taken here as horizontal and 200 um apart, so each stripe is fed where eight
# such straps would cross it. The stripes stand every 75.6 um, VDD from
# x = 61.48 um and VSS from x = 23.68 um.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1",   61.48,  142.94], ["TopMetal1",  137.08,  142.94], ["TopMetal1",  212.68,  142.94], ["TopMetal1",  288.28,  142.94],
    ["TopMetal1",  363.88,  142.94], ["TopMetal1",  439.48,  142.94], ["TopMetal1",  515.08,  142.94], ["TopMetal1",  590.68,  142.94],
    ["TopMetal1",  666.28,  142.94], ["TopMetal1",  741.88,  142.94], ["TopMetal1",  817.48,  142.94], ["TopMetal1",  893.08,  142.94],
    ["TopMetal1",  968.68,  142.94], ["TopMetal1", 1044.28,  142.94], ["TopMetal1", 1119.88,  142.94], ["TopMetal1", 1195.48,  142.94],
    ["TopMetal1", 1271.08,  142.94], ["TopMetal1", 1346.68,  142.94], ["TopMetal1", 1422.28,  142.94], ["TopMetal1", 1497.88,  142.94],
    ["TopMetal1", 1573.48,  142.94], ["TopMetal1", 1649.08,  142.94], ["TopMetal1", 1724.68,  142.94], ["TopMetal1", 1800.28,  142.94],
    ["TopMetal1", 1875.88,  142.94], ["TopMetal1", 1951.48,  142.94], ["TopMetal1", 2027.08,  142.94], ["TopMetal1", 2102.68,  142.94],
    ["TopMetal1", 2178.28,  142.94], ["TopMetal1", 2253.88,  142.94], ["TopMetal1", 2329.48,  142.94],
    ["TopMetal1",   61.48,  342.94], ["TopMetal1",  137.08,  342.94], ["TopMetal1",  212.68,  342.94], ["TopMetal1",  288.28,  342.94],
    ["TopMetal1",  363.88,  342.94], ["TopMetal1",  439.48,  342.94], ["TopMetal1",  515.08,  342.94], ["TopMetal1",  590.68,  342.94],
    ["TopMetal1",  666.28,  342.94], ["TopMetal1",  741.88,  342.94], ["TopMetal1",  817.48,  342.94], ["TopMetal1",  893.08,  342.94],
    ["TopMetal1",  968.68,  342.94], ["TopMetal1", 1044.28,  342.94], ["TopMetal1", 1119.88,  342.94], ["TopMetal1", 1195.48,  342.94],
    ["TopMetal1", 1271.08,  342.94], ["TopMetal1", 1346.68,  342.94], ["TopMetal1", 1422.28,  342.94], ["TopMetal1", 1497.88,  342.94],
    ["TopMetal1", 1573.48,  342.94], ["TopMetal1", 1649.08,  342.94], ["TopMetal1", 1724.68,  342.94], ["TopMetal1", 1800.28,  342.94],
    ["TopMetal1", 1875.88,  342.94], ["TopMetal1", 1951.48,  342.94], ["TopMetal1", 2027.08,  342.94], ["TopMetal1", 2102.68,  342.94],
    ["TopMetal1", 2178.28,  342.94], ["TopMetal1", 2253.88,  342.94], ["TopMetal1", 2329.48,  342.94],
    ["TopMetal1",   61.48,  542.94], ["TopMetal1",  137.08,  542.94], ["TopMetal1",  212.68,  542.94], ["TopMetal1",  288.28,  542.94],
    ["TopMetal1",  363.88,  542.94], ["TopMetal1",  439.48,  542.94], ["TopMetal1",  515.08,  542.94], ["TopMetal1",  590.68,  542.94],
    ["TopMetal1",  666.28,  542.94], ["TopMetal1",  741.88,  542.94], ["TopMetal1",  817.48,  542.94], ["TopMetal1",  893.08,  542.94],
    ["TopMetal1",  968.68,  542.94], ["TopMetal1", 1044.28,  542.94], ["TopMetal1", 1119.88,  542.94], ["TopMetal1", 1195.48,  542.94],
    ["TopMetal1", 1271.08,  542.94], ["TopMetal1", 1346.68,  542.94], ["TopMetal1", 1422.28,  542.94], ["TopMetal1", 1497.88,  542.94],
    ["TopMetal1", 1573.48,  542.94], ["TopMetal1", 1649.08,  542.94], ["TopMetal1", 1724.68,  542.94], ["TopMetal1", 1800.28,  542.94],
    ["TopMetal1", 1875.88,  542.94], ["TopMetal1", 1951.48,  542.94], ["TopMetal1", 2027.08,  542.94], ["TopMetal1", 2102.68,  542.94],
    ["TopMetal1", 2178.28,  542.94], ["TopMetal1", 2253.88,  542.94], ["TopMetal1", 2329.48,  542.94],
    ["TopMetal1",   61.48,  742.94], ["TopMetal1",  137.08,  742.94], ["TopMetal1",  212.68,  742.94], ["TopMetal1",  288.28,  742.94],
    ["TopMetal1",  363.88,  742.94], ["TopMetal1",  439.48,  742.94], ["TopMetal1",  515.08,  742.94], ["TopMetal1",  590.68,  742.94],
    ["TopMetal1",  666.28,  742.94], ["TopMetal1",  741.88,  742.94], ["TopMetal1",  817.48,  742.94], ["TopMetal1",  893.08,  742.94],
    ["TopMetal1",  968.68,  742.94], ["TopMetal1", 1044.28,  742.94], ["TopMetal1", 1119.88,  742.94], ["TopMetal1", 1195.48,  742.94],
    ["TopMetal1", 1271.08,  742.94], ["TopMetal1", 1346.68,  742.94], ["TopMetal1", 1422.28,  742.94], ["TopMetal1", 1497.88,  742.94],
    ["TopMetal1", 1573.48,  742.94], ["TopMetal1", 1649.08,  742.94], ["TopMetal1", 1724.68,  742.94], ["TopMetal1", 1800.28,  742.94],
    ["TopMetal1", 1875.88,  742.94], ["TopMetal1", 1951.48,  742.94], ["TopMetal1", 2027.08,  742.94], ["TopMetal1", 2102.68,  742.94],
    ["TopMetal1", 2178.28,  742.94], ["TopMetal1", 2253.88,  742.94], ["TopMetal1", 2329.48,  742.94],
    ["TopMetal1",   61.48,  942.94], ["TopMetal1",  137.08,  942.94], ["TopMetal1",  212.68,  942.94], ["TopMetal1",  288.28,  942.94],
    ["TopMetal1",  363.88,  942.94], ["TopMetal1",  439.48,  942.94], ["TopMetal1",  515.08,  942.94], ["TopMetal1",  590.68,  942.94],
    ["TopMetal1",  666.28,  942.94], ["TopMetal1",  741.88,  942.94], ["TopMetal1",  817.48,  942.94], ["TopMetal1",  893.08,  942.94],
    ["TopMetal1",  968.68,  942.94], ["TopMetal1", 1044.28,  942.94], ["TopMetal1", 1119.88,  942.94], ["TopMetal1", 1195.48,  942.94],
    ["TopMetal1", 1271.08,  942.94], ["TopMetal1", 1346.68,  942.94], ["TopMetal1", 1422.28,  942.94], ["TopMetal1", 1497.88,  942.94],
    ["TopMetal1", 1573.48,  942.94], ["TopMetal1", 1649.08,  942.94], ["TopMetal1", 1724.68,  942.94], ["TopMetal1", 1800.28,  942.94],
    ["TopMetal1", 1875.88,  942.94], ["TopMetal1", 1951.48,  942.94], ["TopMetal1", 2027.08,  942.94], ["TopMetal1", 2102.68,  942.94],
    ["TopMetal1", 2178.28,  942.94], ["TopMetal1", 2253.88,  942.94], ["TopMetal1", 2329.48,  942.94],
    ["TopMetal1",   61.48, 1142.94], ["TopMetal1",  137.08, 1142.94], ["TopMetal1",  212.68, 1142.94], ["TopMetal1",  288.28, 1142.94],
    ["TopMetal1",  363.88, 1142.94], ["TopMetal1",  439.48, 1142.94], ["TopMetal1",  515.08, 1142.94], ["TopMetal1",  590.68, 1142.94],
    ["TopMetal1",  666.28, 1142.94], ["TopMetal1",  741.88, 1142.94], ["TopMetal1",  817.48, 1142.94], ["TopMetal1",  893.08, 1142.94],
    ["TopMetal1",  968.68, 1142.94], ["TopMetal1", 1044.28, 1142.94], ["TopMetal1", 1119.88, 1142.94], ["TopMetal1", 1195.48, 1142.94],
    ["TopMetal1", 1271.08, 1142.94], ["TopMetal1", 1346.68, 1142.94], ["TopMetal1", 1422.28, 1142.94], ["TopMetal1", 1497.88, 1142.94],
    ["TopMetal1", 1573.48, 1142.94], ["TopMetal1", 1649.08, 1142.94], ["TopMetal1", 1724.68, 1142.94], ["TopMetal1", 1800.28, 1142.94],
    ["TopMetal1", 1875.88, 1142.94], ["TopMetal1", 1951.48, 1142.94], ["TopMetal1", 2027.08, 1142.94], ["TopMetal1", 2102.68, 1142.94],
    ["TopMetal1", 2178.28, 1142.94], ["TopMetal1", 2253.88, 1142.94], ["TopMetal1", 2329.48, 1142.94],
    ["TopMetal1",   61.48, 1342.94], ["TopMetal1",  137.08, 1342.94], ["TopMetal1",  212.68, 1342.94], ["TopMetal1",  288.28, 1342.94],
    ["TopMetal1",  363.88, 1342.94], ["TopMetal1",  439.48, 1342.94], ["TopMetal1",  515.08, 1342.94], ["TopMetal1",  590.68, 1342.94],
    ["TopMetal1",  666.28, 1342.94], ["TopMetal1",  741.88, 1342.94], ["TopMetal1",  817.48, 1342.94], ["TopMetal1",  893.08, 1342.94],
    ["TopMetal1",  968.68, 1342.94], ["TopMetal1", 1044.28, 1342.94], ["TopMetal1", 1119.88, 1342.94], ["TopMetal1", 1195.48, 1342.94],
    ["TopMetal1", 1271.08, 1342.94], ["TopMetal1", 1346.68, 1342.94], ["TopMetal1", 1422.28, 1342.94], ["TopMetal1", 1497.88, 1342.94],
    ["TopMetal1", 1573.48, 1342.94], ["TopMetal1", 1649.08, 1342.94], ["TopMetal1", 1724.68, 1342.94], ["TopMetal1", 1800.28, 1342.94],
    ["TopMetal1", 1875.88, 1342.94], ["TopMetal1", 1951.48, 1342.94], ["TopMetal1", 2027.08, 1342.94], ["TopMetal1", 2102.68, 1342.94],
    ["TopMetal1", 2178.28, 1342.94], ["TopMetal1", 2253.88, 1342.94], ["TopMetal1", 2329.48, 1342.94],
    ["TopMetal1",   61.48, 1542.94], ["TopMetal1",  137.08, 1542.94], ["TopMetal1",  212.68, 1542.94], ["TopMetal1",  288.28, 1542.94],
    ["TopMetal1",  363.88, 1542.94], ["TopMetal1",  439.48, 1542.94], ["TopMetal1",  515.08, 1542.94], ["TopMetal1",  590.68, 1542.94],
    ["TopMetal1",  666.28, 1542.94], ["TopMetal1",  741.88, 1542.94], ["TopMetal1",  817.48, 1542.94], ["TopMetal1",  893.08, 1542.94],
    ["TopMetal1",  968.68, 1542.94], ["TopMetal1", 1044.28, 1542.94], ["TopMetal1", 1119.88, 1542.94], ["TopMetal1", 1195.48, 1542.94],
    ["TopMetal1", 1271.08, 1542.94], ["TopMetal1", 1346.68, 1542.94], ["TopMetal1", 1422.28, 1542.94], ["TopMetal1", 1497.88, 1542.94],
    ["TopMetal1", 1573.48, 1542.94], ["TopMetal1", 1649.08, 1542.94], ["TopMetal1", 1724.68, 1542.94], ["TopMetal1", 1800.28, 1542.94],
    ["TopMetal1", 1875.88, 1542.94], ["TopMetal1", 1951.48, 1542.94], ["TopMetal1", 2027.08, 1542.94], ["TopMetal1", 2102.68, 1542.94],
    ["TopMetal1", 2178.28, 1542.94], ["TopMetal1", 2253.88, 1542.94], ["TopMetal1", 2329.48, 1542.94],
]
sources.VSS = [
    ["TopMetal1",   23.68,  142.94], ["TopMetal1",   99.28,  142.94], ["TopMetal1",  174.88,  142.94], ["TopMetal1",  250.48,  142.94],
    ["TopMetal1",  326.08,  142.94], ["TopMetal1",  401.68,  142.94], ["TopMetal1",  477.28,  142.94], ["TopMetal1",  552.88,  142.94],
    ["TopMetal1",  628.48,  142.94], ["TopMetal1",  704.08,  142.94], ["TopMetal1",  779.68,  142.94], ["TopMetal1",  855.28,  142.94],
    ["TopMetal1",  930.88,  142.94], ["TopMetal1", 1006.48,  142.94], ["TopMetal1", 1082.08,  142.94], ["TopMetal1", 1157.68,  142.94],
    ["TopMetal1", 1233.28,  142.94], ["TopMetal1", 1308.88,  142.94], ["TopMetal1", 1384.48,  142.94], ["TopMetal1", 1460.08,  142.94],
    ["TopMetal1", 1535.68,  142.94], ["TopMetal1", 1611.28,  142.94], ["TopMetal1", 1686.88,  142.94], ["TopMetal1", 1762.48,  142.94],
    ["TopMetal1", 1838.08,  142.94], ["TopMetal1", 1913.68,  142.94], ["TopMetal1", 1989.28,  142.94], ["TopMetal1", 2064.88,  142.94],
    ["TopMetal1", 2140.48,  142.94], ["TopMetal1", 2216.08,  142.94], ["TopMetal1", 2291.68,  142.94],
    ["TopMetal1",   23.68,  342.94], ["TopMetal1",   99.28,  342.94], ["TopMetal1",  174.88,  342.94], ["TopMetal1",  250.48,  342.94],
    ["TopMetal1",  326.08,  342.94], ["TopMetal1",  401.68,  342.94], ["TopMetal1",  477.28,  342.94], ["TopMetal1",  552.88,  342.94],
    ["TopMetal1",  628.48,  342.94], ["TopMetal1",  704.08,  342.94], ["TopMetal1",  779.68,  342.94], ["TopMetal1",  855.28,  342.94],
    ["TopMetal1",  930.88,  342.94], ["TopMetal1", 1006.48,  342.94], ["TopMetal1", 1082.08,  342.94], ["TopMetal1", 1157.68,  342.94],
    ["TopMetal1", 1233.28,  342.94], ["TopMetal1", 1308.88,  342.94], ["TopMetal1", 1384.48,  342.94], ["TopMetal1", 1460.08,  342.94],
    ["TopMetal1", 1535.68,  342.94], ["TopMetal1", 1611.28,  342.94], ["TopMetal1", 1686.88,  342.94], ["TopMetal1", 1762.48,  342.94],
    ["TopMetal1", 1838.08,  342.94], ["TopMetal1", 1913.68,  342.94], ["TopMetal1", 1989.28,  342.94], ["TopMetal1", 2064.88,  342.94],
    ["TopMetal1", 2140.48,  342.94], ["TopMetal1", 2216.08,  342.94], ["TopMetal1", 2291.68,  342.94],
    ["TopMetal1",   23.68,  542.94], ["TopMetal1",   99.28,  542.94], ["TopMetal1",  174.88,  542.94], ["TopMetal1",  250.48,  542.94],
    ["TopMetal1",  326.08,  542.94], ["TopMetal1",  401.68,  542.94], ["TopMetal1",  477.28,  542.94], ["TopMetal1",  552.88,  542.94],
    ["TopMetal1",  628.48,  542.94], ["TopMetal1",  704.08,  542.94], ["TopMetal1",  779.68,  542.94], ["TopMetal1",  855.28,  542.94],
    ["TopMetal1",  930.88,  542.94], ["TopMetal1", 1006.48,  542.94], ["TopMetal1", 1082.08,  542.94], ["TopMetal1", 1157.68,  542.94],
    ["TopMetal1", 1233.28,  542.94], ["TopMetal1", 1308.88,  542.94], ["TopMetal1", 1384.48,  542.94], ["TopMetal1", 1460.08,  542.94],
    ["TopMetal1", 1535.68,  542.94], ["TopMetal1", 1611.28,  542.94], ["TopMetal1", 1686.88,  542.94], ["TopMetal1", 1762.48,  542.94],
    ["TopMetal1", 1838.08,  542.94], ["TopMetal1", 1913.68,  542.94], ["TopMetal1", 1989.28,  542.94], ["TopMetal1", 2064.88,  542.94],
    ["TopMetal1", 2140.48,  542.94], ["TopMetal1", 2216.08,  542.94], ["TopMetal1", 2291.68,  542.94],
    ["TopMetal1",   23.68,  742.94], ["TopMetal1",   99.28,  742.94], ["TopMetal1",  174.88,  742.94], ["TopMetal1",  250.48,  742.94],
    ["TopMetal1",  326.08,  742.94], ["TopMetal1",  401.68,  742.94], ["TopMetal1",  477.28,  742.94], ["TopMetal1",  552.88,  742.94],
    ["TopMetal1",  628.48,  742.94], ["TopMetal1",  704.08,  742.94], ["TopMetal1",  779.68,  742.94], ["TopMetal1",  855.28,  742.94],
    ["TopMetal1",  930.88,  742.94], ["TopMetal1", 1006.48,  742.94], ["TopMetal1", 1082.08,  742.94], ["TopMetal1", 1157.68,  742.94],
    ["TopMetal1", 1233.28,  742.94], ["TopMetal1", 1308.88,  742.94], ["TopMetal1", 1384.48,  742.94], ["TopMetal1", 1460.08,  742.94],
    ["TopMetal1", 1535.68,  742.94], ["TopMetal1", 1611.28,  742.94], ["TopMetal1", 1686.88,  742.94], ["TopMetal1", 1762.48,  742.94],
    ["TopMetal1", 1838.08,  742.94], ["TopMetal1", 1913.68,  742.94], ["TopMetal1", 1989.28,  742.94], ["TopMetal1", 2064.88,  742.94],
    ["TopMetal1", 2140.48,  742.94], ["TopMetal1", 2216.08,  742.94], ["TopMetal1", 2291.68,  742.94],
    ["TopMetal1",   23.68,  942.94], ["TopMetal1",   99.28,  942.94], ["TopMetal1",  174.88,  942.94], ["TopMetal1",  250.48,  942.94],
    ["TopMetal1",  326.08,  942.94], ["TopMetal1",  401.68,  942.94], ["TopMetal1",  477.28,  942.94], ["TopMetal1",  552.88,  942.94],
    ["TopMetal1",  628.48,  942.94], ["TopMetal1",  704.08,  942.94], ["TopMetal1",  779.68,  942.94], ["TopMetal1",  855.28,  942.94],
    ["TopMetal1",  930.88,  942.94], ["TopMetal1", 1006.48,  942.94], ["TopMetal1", 1082.08,  942.94], ["TopMetal1", 1157.68,  942.94],
    ["TopMetal1", 1233.28,  942.94], ["TopMetal1", 1308.88,  942.94], ["TopMetal1", 1384.48,  942.94], ["TopMetal1", 1460.08,  942.94],
    ["TopMetal1", 1535.68,  942.94], ["TopMetal1", 1611.28,  942.94], ["TopMetal1", 1686.88,  942.94], ["TopMetal1", 1762.48,  942.94],
    ["TopMetal1", 1838.08,  942.94], ["TopMetal1", 1913.68,  942.94], ["TopMetal1", 1989.28,  942.94], ["TopMetal1", 2064.88,  942.94],
    ["TopMetal1", 2140.48,  942.94], ["TopMetal1", 2216.08,  942.94], ["TopMetal1", 2291.68,  942.94],
    ["TopMetal1",   23.68, 1142.94], ["TopMetal1",   99.28, 1142.94], ["TopMetal1",  174.88, 1142.94], ["TopMetal1",  250.48, 1142.94],
    ["TopMetal1",  326.08, 1142.94], ["TopMetal1",  401.68, 1142.94], ["TopMetal1",  477.28, 1142.94], ["TopMetal1",  552.88, 1142.94],
    ["TopMetal1",  628.48, 1142.94], ["TopMetal1",  704.08, 1142.94], ["TopMetal1",  779.68, 1142.94], ["TopMetal1",  855.28, 1142.94],
    ["TopMetal1",  930.88, 1142.94], ["TopMetal1", 1006.48, 1142.94], ["TopMetal1", 1082.08, 1142.94], ["TopMetal1", 1157.68, 1142.94],
    ["TopMetal1", 1233.28, 1142.94], ["TopMetal1", 1308.88, 1142.94], ["TopMetal1", 1384.48, 1142.94], ["TopMetal1", 1460.08, 1142.94],
    ["TopMetal1", 1535.68, 1142.94], ["TopMetal1", 1611.28, 1142.94], ["TopMetal1", 1686.88, 1142.94], ["TopMetal1", 1762.48, 1142.94],
    ["TopMetal1", 1838.08, 1142.94], ["TopMetal1", 1913.68, 1142.94], ["TopMetal1", 1989.28, 1142.94], ["TopMetal1", 2064.88, 1142.94],
    ["TopMetal1", 2140.48, 1142.94], ["TopMetal1", 2216.08, 1142.94], ["TopMetal1", 2291.68, 1142.94],
    ["TopMetal1",   23.68, 1342.94], ["TopMetal1",   99.28, 1342.94], ["TopMetal1",  174.88, 1342.94], ["TopMetal1",  250.48, 1342.94],
    ["TopMetal1",  326.08, 1342.94], ["TopMetal1",  401.68, 1342.94], ["TopMetal1",  477.28, 1342.94], ["TopMetal1",  552.88, 1342.94],
    ["TopMetal1",  628.48, 1342.94], ["TopMetal1",  704.08, 1342.94], ["TopMetal1",  779.68, 1342.94], ["TopMetal1",  855.28, 1342.94],
    ["TopMetal1",  930.88, 1342.94], ["TopMetal1", 1006.48, 1342.94], ["TopMetal1", 1082.08, 1342.94], ["TopMetal1", 1157.68, 1342.94],
    ["TopMetal1", 1233.28, 1342.94], ["TopMetal1", 1308.88, 1342.94], ["TopMetal1", 1384.48, 1342.94], ["TopMetal1", 1460.08, 1342.94],
    ["TopMetal1", 1535.68, 1342.94], ["TopMetal1", 1611.28, 1342.94], ["TopMetal1", 1686.88, 1342.94], ["TopMetal1", 1762.48, 1342.94],
    ["TopMetal1", 1838.08, 1342.94], ["TopMetal1", 1913.68, 1342.94], ["TopMetal1", 1989.28, 1342.94], ["TopMetal1", 2064.88, 1342.94],
    ["TopMetal1", 2140.48, 1342.94], ["TopMetal1", 2216.08, 1342.94], ["TopMetal1", 2291.68, 1342.94],
    ["TopMetal1",   23.68, 1542.94], ["TopMetal1",   99.28, 1542.94], ["TopMetal1",  174.88, 1542.94], ["TopMetal1",  250.48, 1542.94],
    ["TopMetal1",  326.08, 1542.94], ["TopMetal1",  401.68, 1542.94], ["TopMetal1",  477.28, 1542.94], ["TopMetal1",  552.88, 1542.94],
    ["TopMetal1",  628.48, 1542.94], ["TopMetal1",  704.08, 1542.94], ["TopMetal1",  779.68, 1542.94], ["TopMetal1",  855.28, 1542.94],
    ["TopMetal1",  930.88, 1542.94], ["TopMetal1", 1006.48, 1542.94], ["TopMetal1", 1082.08, 1542.94], ["TopMetal1", 1157.68, 1542.94],
    ["TopMetal1", 1233.28, 1542.94], ["TopMetal1", 1308.88, 1542.94], ["TopMetal1", 1384.48, 1542.94], ["TopMetal1", 1460.08, 1542.94],
    ["TopMetal1", 1535.68, 1542.94], ["TopMetal1", 1611.28, 1542.94], ["TopMetal1", 1686.88, 1542.94], ["TopMetal1", 1762.48, 1542.94],
    ["TopMetal1", 1838.08, 1542.94], ["TopMetal1", 1913.68, 1542.94], ["TopMetal1", 1989.28, 1542.94], ["TopMetal1", 2064.88, 1542.94],
    ["TopMetal1", 2140.48, 1542.94], ["TopMetal1", 2216.08, 1542.94], ["TopMetal1", 2291.68, 1542.94],
]
