# release 1.2 (commit c352f03), as signed off in run r32: sha256 of the top's files that every
# later release of the same layouts must reproduce, relative to the build folder. The GDS is
# left out because its library and structure records carry the time it was written
629d09c00e1608131da7dc5ca546baf384031e77f03c7cb492b5e9d576fd9ecb  wce_top/8_metal.def
8296e852b217b2d8d2224698e4029fdb7e30623ba49e4d7d3d437f561275e3de  wce_top/8_metal.odb
e9cc58b5397d6f4c7c01a09c708ebcd6e5e9bd1866da011e7c4825f3facdd64a  wce_top/8_metal.v
8bb818f24b9b3f669b679699302d9f0d538a180889bffc9fa4de09c0d5ac9380  wce_top/1_synth.v
8f95e274f4697f1e8689e350e2a6ae456711ecbd6d499f17f4fd336f52891ef2  wce_top/scan_chains.tsv
