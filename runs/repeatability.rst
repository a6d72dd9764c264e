Repeatability of the build
==========================

The flow was run twice from a clean clone of commit 278a6e1, each time into
an empty build folder, with ``make gds`` at the pinned count of 8 threads a
tool. The two builds took 134 s and 115 s. Every file compared was equal byte
for byte, and equal to the incremental build of the same commit in the
working folder.

============================ ====================================================================
File                         SHA-256 (both builds)
============================ ====================================================================
synth/mdet.v (synthesis)     11fec940ded13b5be43ca58d66ea5acc21ba1dbaa8d929bad7944679bc20a2f4
final/mdet.v (final netlist) 0c5573c28ce8ae81bd514f68e6437b7b57330eaa173a405b8656d84498f0fee4
final/mdet.def               a5ec406a681683c311e69102a6092b8267c897a54157824c00f28b14f96e82ba
final/mdet.odb               22603fdc2cf0eb901b984786825d50c013f667642a61b1e55ce8031a1d86290a
final/mdet.gds               ce4b5b162d988257eb80f28b5c3b9edeace20ad4e3a44570594da2930d8ccb3e
============================ ====================================================================

Before this run the GDS carried the date of its writing in the library
header, so two streams of one layout differed in those bytes. The stream
script now writes no date. Other thread counts were not tried, and the
sign-off's own outputs (extraction, reports) were not compared.
