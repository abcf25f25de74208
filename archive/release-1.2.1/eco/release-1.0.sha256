# release 1.0 (commit 9528a7a), as signed off in run r15: sha256 of the files that a rebuild
# from the release commit must reproduce, relative to that build's folder
06709286b931629d0ceb9ae77fc822af2cacfcbc08b042b02164d3edadc224ed  wce_pgroup/6_final.def
38f3c1df4973b212704434aa5d9a95db0d91ca249d3e9023d8f46100bf7750b4  wce_pgroup/wce_pgroup.lef
ff76cf8bf0b4b1e7f32d269918ada4f47e1fcde8719376c31df4d30a62187045  wce_pgroup/6_final.odb
8e9875d3abefa32c16c0963614c32adaccf0bff9434c6d767fb8839681e4c874  wce_pgroup/6_final.v
16ba2d6187cc5c1527d26458d3c26250047a7b2757bd8cf182c572cdfa3365d7  wce_pgroup/wce_pgroup_fast.lib
6e91e728de914e3fa7d782c73a4eef33960bbec7ceac08465cc4a83f8e9b0965  wce_pgroup/wce_pgroup_slow.lib
67db2f180f3595d284f8b80ffbc85938617855e1af5bab3d9f6e27ac22ab6233  wce_pgroup/wce_pgroup_typ.lib
e05baa6bd5e80d4bcc9c7f2fbe5f5f654a0151d23858f8fda25f54b6e9684ace  wce_top/6_final.def
cce77a846a5676084a44564ed510d977ae9b770e9c11a702ebdab2fef11b0323  wce_top/6_final.odb
dbcf4aa5a776d434a4a3cd9b85b316e77e8615521605a609998bdeee06977f30  wce_top/6_final.v
