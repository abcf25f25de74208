# release 1.1 (commit a9aa6ab), as signed off in run r21: sha256 of the files that a rebuild
# from the release commit must reproduce, relative to that build's folder. The GDS is left out
# because its library and structure records carry the time it was written
0690c06409221dd44197dc55771f00e723e7fa9e0ea8e0674019beb38dc3e3b9  wce_top/7_eco.def
27725b360e3507460a317086af9af0d535f28c1d134bf0d0cf00c52e1bff0edc  wce_top/7_eco.odb
cca4a67ecbe9c7d02a25e2682f7ec90c1b3d0e5fcad5aae0df737c9e919f79b7  wce_top/7_eco.v
7118125cf13228c8ba93aa85c02bb1850fb7845a6d07f2282089e10f3772c15f  wce_top/1_synth.v
223a3a47e9ef5beba6921c9a028531cd4e2ab982cdccf613fb2cce73fc622f0f  wce_top/scan_chains.tsv
96643997f7fb917b9b8f275a2d99510f14993573a508ad8630095756b88ba254  wce_top/reports/eco_changes_1.1.txt
