Hand-off
========

Release 1.5
-----------

Release 1.5's hand-off was written in the fresh clone that ran its release run (runs/release.rst,
Release 1.5), at commit ``36befad``, from the release run's layouts:

::

   make handoff LEVEL=prach_branch     build/handoff/prach_branch: 28 files and manifest.md5
   make handoff LEVEL=prach_top        build/handoff/prach_top: 29 files and manifest.md5
   make handoff-timing LEVEL=prach_top

``md5sum -c`` passes on both manifests. The partition's layout is release 1.4's (the same final
DEF): its LEF, netlist, pins, scan and BIST descriptions, Liberty views and constraint files have
release 1.4's md5. Its GDS and SPEF files differ, and each carries the date it was written (the
GDS library's dates, the SPEF's ``*DATE``); their contents were not compared otherwise. The
top's views are all new. Its floorplan script is release 1.4's, which sets the outline, the
supply straps and taps and each pin's edge; the pins' places and layers follow the new
placement, and were not compared with release 1.4's.

Partition
~~~~~~~~~

=============================  ================================
file                           md5
=============================  ================================
prach_branch.gds               4c67f91af8945e28e93a1c6bfec30d8f
prach_branch.lef               384d533509e056bd03bdd4e20423f947
prach_branch.v                 7d6e4207237633ceb29161f9e689e65e
prach_branch_pins.csv          3865473475308ce6d42c56f34eaf77ef
prach_branch_scan.json         d5b89644d880dd85e9316c3b18672b6a
prach_branch_bist.json         bf3df46108b94bc9518053189f9ab20a
prach_branch_slow.lib          cef8c009d7c8f2f10352a7a2fd96b11f
prach_branch_slow.spef         0bbfbea734576d6d59e2e6f140b15d99
prach_branch_typ.lib           e21ccb312798290e48c426ba7b7b505c
prach_branch_typ.spef          627f41b9c8002ff2a55d742450de9f56
prach_branch_fast.lib          b8f45b3a0b4b1b19a53e2d7943e0fe8e
prach_branch_fast.spef         06d12b390c4117d437aac98aa6a008b1
prach_branch_func_slow.sdc     cbb84c264b324e87a8280d927d9c6565
prach_branch_func_fast.sdc     c9755572de918b6c513c076d9a396bc4
prach_branch_bist_slow.sdc     445d9f86f80b787b2560f59396d5b045
prach_branch_bist_fast.sdc     dadb547dda5259582e846224fd225add
prach_branch_shift_slow.sdc    7bff1e2527ae482dea77744a1d673178
prach_branch_shift_fast.sdc    773832b3f7385456b1718328a6b737ac
prach_branch_capture_slow.sdc  7817fbcc3511462f462707496328a64d
prach_branch_capture_fast.sdc  70dada64f2dc29d12633b8aa74f41fd6
constraints/bist.sdc           74e04b28d8e2f0f544d221fe94b04e40
constraints/capture.sdc        5476dd4df79cd66b4682064c32d3a3d2
constraints/clocks.sdc         59114e9d3980ef467bdf914cceb3804c
constraints/environment.sdc    5d6cff44585bee316bb866af1516ee6c
constraints/func.sdc           cb0dbca30a3b65e580eb8fc68ea93a18
constraints/interfaces.sdc     ebc919ef5da7affba3cee5f96c2080bd
constraints/shift.sdc          d6b0131865bf9967a671e80e4a6ac999
sources.md5                    8431d5e70c885bca851e1ec35805d662
=============================  ================================

Top
~~~

===========================  ================================
file                         md5
===========================  ================================
prach_top.gds                86b42cf9a6f12304e15296a9651518a6
prach_top.lef                1804ed7232aa43dd247843a12c979f1a
prach_top.v                  b1b701adf182fa6a4ff0ae4601fef416
prach_top_pins.csv           d281ea918878d694ec1bec34ff04bd7c
prach_top_scan.json          5f399745b548bfc6afbf38dbb81e19f1
prach_top_bist.json          0365b396be9e2892d73697a46757f053
prach_top_slow.lib           df95bff85eaa309b4db0b41f0d598723
prach_top_slow.spef          e8fc3f6a34ff04b0b1614bef77592b5e
prach_top_typ.lib            9678091ab0175ba9b3bf21d87fd9d083
prach_top_typ.spef           2c4f7addf1eb880985c67a486c0652c0
prach_top_fast.lib           426dba542d7dee80d183e687e101a3b7
prach_top_fast.spef          1a44a7635a25c2b967623c10d9c31dcd
prach_top_func_slow.sdc      3f37457e8d001e209178ef44297c2a57
prach_top_func_fast.sdc      5085983b98940c4bce9c1d3f52c3a55b
prach_top_bist_slow.sdc      9a06c9499894e15a0c9b23ddd62349be
prach_top_bist_fast.sdc      e3b192de726d2325cc08f31aa8705de2
prach_top_shift_slow.sdc     6fb449993d0fc1c74f50fa8bfa20a644
prach_top_shift_fast.sdc     eb24aa6442325f8bde27d57c2dc86a5f
prach_top_capture_slow.sdc   c80637c2f59004db044bf6555f44cab8
prach_top_capture_fast.sdc   4e5f7ea765b74d7f0e123f0182d6d7d3
constraints/bist.sdc         7a6565d45c0af271e46d405cc1a67c73
constraints/capture.sdc      9384b3033e7cf3d95b09294d1ca8c553
constraints/clocks.sdc       d0c6a0d7a7ba53c634c587e349f0c376
constraints/crossings.sdc    c84474ee6d593c3d838848a8465fead3
constraints/environment.sdc  b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc         85cfdd8387a50695224309d5b1b96d54
constraints/interfaces.sdc   3c3c84762f71996f9551aa3dc214ddec
constraints/shift.sdc        6a98094cbbc0ca3c0af57cebeeaaec6c
sources.md5                  c5d2ce9258c89fa937554118add63193
===========================  ================================

Release 1.4
-----------

Release 1.4's hand-off was written in the fresh clone that ran its release run (runs/release.rst,
Release 1.4), at commit ``fde42f4``, from the release run's layouts:

::

   make handoff LEVEL=prach_branch     build/handoff/prach_branch: 28 files and manifest.md5
   make handoff LEVEL=prach_top        build/handoff/prach_top: 29 files and manifest.md5
   make handoff-timing LEVEL=prach_top

``md5sum -c`` passes on both manifests. The layouts are new: both levels were built from release
1.4's RTL by the flow, so every view differs from release 1.3's. The outline, the supply straps
and taps and every pin's edge are release 1.3's. The pins' places and layers follow the new
placement: 1,277 of the top's 1,323 pins moved along their edge or changed layer, and the
partition's south pins moved with its placement.

Partition
~~~~~~~~~

=============================  ================================
file                           md5
=============================  ================================
prach_branch.gds               fea9076aa96ca5fc63f5b4eed56f7202
prach_branch.lef               384d533509e056bd03bdd4e20423f947
prach_branch.v                 7d6e4207237633ceb29161f9e689e65e
prach_branch_pins.csv          3865473475308ce6d42c56f34eaf77ef
prach_branch_scan.json         d5b89644d880dd85e9316c3b18672b6a
prach_branch_bist.json         bf3df46108b94bc9518053189f9ab20a
prach_branch_slow.lib          cef8c009d7c8f2f10352a7a2fd96b11f
prach_branch_slow.spef         5ce20becf67d17f0224232de018d8b3f
prach_branch_typ.lib           e21ccb312798290e48c426ba7b7b505c
prach_branch_typ.spef          fd8b25c647db9a2333e1883846edfa0b
prach_branch_fast.lib          b8f45b3a0b4b1b19a53e2d7943e0fe8e
prach_branch_fast.spef         249fc979f9b5c1a778524fa7040411ee
prach_branch_func_slow.sdc     cbb84c264b324e87a8280d927d9c6565
prach_branch_func_fast.sdc     c9755572de918b6c513c076d9a396bc4
prach_branch_bist_slow.sdc     445d9f86f80b787b2560f59396d5b045
prach_branch_bist_fast.sdc     dadb547dda5259582e846224fd225add
prach_branch_shift_slow.sdc    7bff1e2527ae482dea77744a1d673178
prach_branch_shift_fast.sdc    773832b3f7385456b1718328a6b737ac
prach_branch_capture_slow.sdc  7817fbcc3511462f462707496328a64d
prach_branch_capture_fast.sdc  70dada64f2dc29d12633b8aa74f41fd6
constraints/bist.sdc           74e04b28d8e2f0f544d221fe94b04e40
constraints/capture.sdc        5476dd4df79cd66b4682064c32d3a3d2
constraints/clocks.sdc         59114e9d3980ef467bdf914cceb3804c
constraints/environment.sdc    5d6cff44585bee316bb866af1516ee6c
constraints/func.sdc           cb0dbca30a3b65e580eb8fc68ea93a18
constraints/interfaces.sdc     ebc919ef5da7affba3cee5f96c2080bd
constraints/shift.sdc          d6b0131865bf9967a671e80e4a6ac999
sources.md5                    8431d5e70c885bca851e1ec35805d662
=============================  ================================

Top
~~~

===========================  ================================
file                         md5
===========================  ================================
prach_top.gds                10b2953a8e0e31b29a3755029774f5b0
prach_top.lef                f01d53db9c810213de8d6e7ca15e642d
prach_top.v                  4e318dc0cdd19e2cf95b7a5a4c7c21ce
prach_top_pins.csv           3f4fdc6c39228df280385447f86a3574
prach_top_scan.json          d9f9d897c6aea9043ad4ca0865a51caa
prach_top_bist.json          a4e42792dfda6b5d1ebd27cdf9cb37d2
prach_top_slow.lib           a8c7aebcab4e0eed9b71cefc61c20e92
prach_top_slow.spef          837514d23635743a809c6fb18ee5efa7
prach_top_typ.lib            0552e1eec174d49799bc2198ada402c8
prach_top_typ.spef           919cfa5be0e07857e8359984844c2b8c
prach_top_fast.lib           0ac87437dca2195325a39e2b3226bc78
prach_top_fast.spef          568a14f388ed9ad0af9b89f53e8ddabe
prach_top_func_slow.sdc      53c8846278abffeae8a89d3fcf6056cc
prach_top_func_fast.sdc      7e7608bbc1e7bfae660a2b752f56e220
prach_top_bist_slow.sdc      d9129cc6da6c6ec525dd155258e57682
prach_top_bist_fast.sdc      0a83a8d8e703b953ff50d0b21e760e5a
prach_top_shift_slow.sdc     fa0492b493f7596073e26cd66503ca21
prach_top_shift_fast.sdc     b8e51019d318b749129ece253e0c484f
prach_top_capture_slow.sdc   84d4c7464a83d01de83f0e9a0b2a2448
prach_top_capture_fast.sdc   ead4c00721504e80687da3c7cf74ecb1
constraints/bist.sdc         7a6565d45c0af271e46d405cc1a67c73
constraints/capture.sdc      9384b3033e7cf3d95b09294d1ca8c553
constraints/clocks.sdc       d0c6a0d7a7ba53c634c587e349f0c376
constraints/crossings.sdc    c84474ee6d593c3d838848a8465fead3
constraints/environment.sdc  b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc         85cfdd8387a50695224309d5b1b96d54
constraints/interfaces.sdc   3c3c84762f71996f9551aa3dc214ddec
constraints/shift.sdc        6a98094cbbc0ca3c0af57cebeeaaec6c
sources.md5                  325771cd0922a4bbf91d62b0ef5a7f29
===========================  ================================

Release 1.3
-----------

Release 1.3's hand-off was written in the fresh clone that ran its release run (runs/release.rst,
Release 1.3), brought from commit ``8a7eab7`` to ``c97cc6c``, which adds the ECO's hand-off
targets and changes no input of a layout stage:

::

   make handoff LEVEL=prach_branch     build/handoff/prach_branch: 28 files and manifest.md5
   make eco-handoff                    build/handoff/prach_top_eco: 29 files and manifest.md5
   make eco-handoff-timing

``md5sum -c`` passes on both manifests. The top's files are named as release 1.2's, in a folder of
their own, and are written from the ECO's database (``eco.odb``, md5
``e5ab0b64ae12d596d6b80671795ac67d``), its GDS and its netlist.

Partition
~~~~~~~~~

The partition is release 1.2's. Its hand-off matches release 1.2's file for file, save for the
GDS (``7dc27bf55436e79f8d8e1aee7006f8a9``, written again, with its time in it) and the three
SPEF files, whose ``*DATE`` line alone differs (slow ``c1d58879985b998e98085ef079bf3cdf``, typical
``e39930b4c1f7437d00d307704ac1288d``, fast ``62ab48ce237fa0e7afad7435167aea12``). The partition's
sign-off run of the release judged this GDS.

Top
~~~

===========================  ================================
file                         md5
===========================  ================================
prach_top.gds                72213f2a7e882a0170710bf7a01a185b
prach_top.lef                16e7c6ffa4b06eff5a7e4c16bb8b12b3
prach_top.v                  e892996d7ccf158b7e48b757109f5743
prach_top_pins.csv           e4ff9fd82afb2a995ad9aaec4b1a4674
prach_top_scan.json          9ec5cecf0284ca11f73c84c3d0243e69
prach_top_bist.json          1967e41302924d0b3065f1b31d263d35
prach_top_slow.lib           0c642078f6c50ab115e6f223b1ae2189
prach_top_slow.spef          b21cc4cb62e39f7d43f13c598c5a7b4c
prach_top_typ.lib            6e747c84da520d7d6859e9d458e37eea
prach_top_typ.spef           e509e551b3b57642cf3fae5fdd1e0a1d
prach_top_fast.lib           f8a26fac0d5231d4f57392722d6b2f9c
prach_top_fast.spef          5ea41ecf276a17e3fe760f414c168767
prach_top_func_slow.sdc      36c3aca597c4ae9d3004616788d00c59
prach_top_func_fast.sdc      cb6d9c011caa2f9af2d4804bd3cd035b
prach_top_bist_slow.sdc      187b77696ff1a9e039e8de69da1b4e18
prach_top_bist_fast.sdc      8a25b02ba564f5f30216e2c976d470fb
prach_top_shift_slow.sdc     d92cb236d8dcb297aad848f8d1c78eff
prach_top_shift_fast.sdc     26d0b4ecc223d7444c810318afa0ba25
prach_top_capture_slow.sdc   74618089a87f49b941b84bfb50d3af87
prach_top_capture_fast.sdc   ed2d9db662784a36d1f79e606a7b1083
constraints/bist.sdc         7a6565d45c0af271e46d405cc1a67c73
constraints/capture.sdc      9384b3033e7cf3d95b09294d1ca8c553
constraints/clocks.sdc       d0c6a0d7a7ba53c634c587e349f0c376
constraints/crossings.sdc    c84474ee6d593c3d838848a8465fead3
constraints/environment.sdc  b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc         85cfdd8387a50695224309d5b1b96d54
constraints/interfaces.sdc   3c3c84762f71996f9551aa3dc214ddec
constraints/shift.sdc        6a98094cbbc0ca3c0af57cebeeaaec6c
sources.md5                  1e705edc1f64bf545e6e73aa505a11f7
===========================  ================================

Against release 1.2's top, the LEF, the pin list and the copied constraints are the same files.
The GDS, netlist, parasitics and timing views change with the patch. The scan description holds
the two new registers (chains 14 and 15 of 1,166 flops, were 1,165), and the BIST description
differs only in the netlist that it names. The SDC files written per mode and corner differ in
their reference pins: each port budget counts from the register whose clock arrives nearest the
mean, and the two new sinks moved the mean enough to pick other registers.

The top was timed from these files and the partition's hand-off alone, as for release 1.2 (run
record Integration timing from the hand-off). Every slack is positive, and the differences with the
release run's sign-off are release 1.2's: hold within 1.2 ps, setup within 8 ps at slow, and
-23.8 ps (function and BIST) and -24.1 ps (shift and capture) of setup at fast, where the worst
endpoint is an output port whose budget counts from a register's early arrival in the router's
timer.

Release 1.2
-----------

Both levels' hand-offs were written from the layouts of release 1.2's release run, in the fresh
clone that built and signed off both levels at commit ``48e28f1`` (runs/release.rst). The clone
was then brought to commit ``a906a3b``, which changes the hand-off's scripts but no input of a
layout stage, so make reran no stage (the final DEFs kept their sums) and wrote:

::

   make handoff LEVEL=prach_branch     build/handoff/prach_branch: 28 files and manifest.md5
   make handoff LEVEL=prach_top        build/handoff/prach_top: 29 files and manifest.md5
   make handoff-timing LEVEL=prach_top

``md5sum -c`` passes on both manifests. The scan and BIST descriptions were written again from
the handed-over netlists:

::

   prach_branch: 16 chains, lengths 195 195 195 195 195 195 195 195 195 195 195 195 195 195 194 194
   prach_branch: 4 banks of 512 x 64
   prach_top: 16 chains, lengths 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1165 1165
   prach_top: 20 banks of 512 x 64, March C- of 5120 operations, 5147 core cycles from request to done

The top was then timed from these files alone (run record Integration timing from the hand-off).

Layouts
~~~~~~~

Each ``sources.md5`` names the database that the views were written from: the partition's
``final.odb`` (``864828c176a385bce4dbba8c86dd493d``) and the top's (``00c37ccdc072815e1b8fc7ffb87df872``). The final DEFs
have the sums ``5ff189d4587502a0a429da38782722ca`` (partition) and
``80746231ac1fb22e4b54178e2ed3a99c`` (top), the same as in the development builds of commits
``af16118`` and ``de2f60e``. Both sign-off runs of the release judged these layouts, and the top's
``levels`` check found the partition's run PASS on the same GDS.

The GDS files carry the time at which they were written, so a GDS written again from the same
DEF has another sum. The GDS of this hand-off is the one that the release runs judged.

Partition
~~~~~~~~~

=============================  ================================
file                           md5
=============================  ================================
prach_branch.gds               f75866c8db3baaa23e6011bcd25ad932
prach_branch.lef               9dedff409cd29796c953751920c26c7a
prach_branch.v                 1a17a34e40d3a154ef02201a86fa533b
prach_branch_pins.csv          e00a6abe022dd3d3c68bef531aa99927
prach_branch_scan.json         5f1d8ca0bdb11f0c53b8b33d6e866606
prach_branch_bist.json         a1d92a982ac2444444b1f517e57e7dff
prach_branch_slow.lib          eb14ec94f27fa7454654f910e4e2ff9a
prach_branch_slow.spef         536e4b1a88a82502a2736d2fe45748d7
prach_branch_typ.lib           653bbbfe798e5cf60f8b9436d06b5b3f
prach_branch_typ.spef          ba9a72a4175751fa3b4960d3a6b302a8
prach_branch_fast.lib          055b95b87cd85f628d2897146e5d8fb9
prach_branch_fast.spef         a4b498b794e0fda0c8e364b34d5115bd
prach_branch_func_slow.sdc     2dcec94be9d7e42f7165f772d55ca53a
prach_branch_func_fast.sdc     3b7218605a09a147dc30f8e2a40bd739
prach_branch_bist_slow.sdc     6dfa6e5d74ed81738778c282fd438d76
prach_branch_bist_fast.sdc     9208414a42dd1e5b292f40a1d8086e2d
prach_branch_shift_slow.sdc    71ce1dbff9f316521aa08a42b94acf18
prach_branch_shift_fast.sdc    c2196e4cdefb3fb81e69b99e52dc7ffa
prach_branch_capture_slow.sdc  a4e76b0f05f56de65376f460373a5dbe
prach_branch_capture_fast.sdc  1a119f2084902f5850d464c7a786af41
constraints/bist.sdc           74e04b28d8e2f0f544d221fe94b04e40
constraints/capture.sdc        5476dd4df79cd66b4682064c32d3a3d2
constraints/clocks.sdc         59114e9d3980ef467bdf914cceb3804c
constraints/environment.sdc    5d6cff44585bee316bb866af1516ee6c
constraints/func.sdc           cb0dbca30a3b65e580eb8fc68ea93a18
constraints/interfaces.sdc     ebc919ef5da7affba3cee5f96c2080bd
constraints/shift.sdc          d6b0131865bf9967a671e80e4a6ac999
sources.md5                    03184740131909a0a0596d2ac5a817b7
=============================  ================================

Top
~~~

=============================  ================================
file                           md5
=============================  ================================
prach_top.gds                  0c7087f7ea0aa5e14b73a80807a47fc3
prach_top.lef                  16e7c6ffa4b06eff5a7e4c16bb8b12b3
prach_top.v                    a95617e4ecab6c520c985dbf39a559c9
prach_top_pins.csv             e4ff9fd82afb2a995ad9aaec4b1a4674
prach_top_scan.json            ef6ebdaabbfa3b00e9454126e14bd114
prach_top_bist.json            d2eb4100d434cd3c26165da700e36f42
prach_top_slow.lib             37813185241a79839d81e887fd451ca6
prach_top_slow.spef            08792206ca243fcf3625af390c975a52
prach_top_typ.lib              2d439c05aa556c614f7f3df4dff32b23
prach_top_typ.spef             2fe69d0921e7830c53ce317039b25e31
prach_top_fast.lib             fe311b680dea748e9f6f854507443d34
prach_top_fast.spef            1079255e27bb8af1209cfd07727c019f
prach_top_func_slow.sdc        593fb3c10db6d3fc6fdb177325753d4a
prach_top_func_fast.sdc        1e7b93f05fec53b94e164d03428fd5d6
prach_top_bist_slow.sdc        89facbcd9292d5008bf1a0f983a566d4
prach_top_bist_fast.sdc        cb0b29d23d1431122871e92cad21f225
prach_top_shift_slow.sdc       412bc102526db1502af51501d3331890
prach_top_shift_fast.sdc       0910a5be925aa72399e50ffa4e1ec4b6
prach_top_capture_slow.sdc     46ec8ba2e2053a24dc5ecac8c4de9fb7
prach_top_capture_fast.sdc     e3d4a757083b9da012dacecdc4f8f10b
constraints/bist.sdc           7a6565d45c0af271e46d405cc1a67c73
constraints/capture.sdc        9384b3033e7cf3d95b09294d1ca8c553
constraints/clocks.sdc         d0c6a0d7a7ba53c634c587e349f0c376
constraints/crossings.sdc      c84474ee6d593c3d838848a8465fead3
constraints/environment.sdc    b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc           85cfdd8387a50695224309d5b1b96d54
constraints/interfaces.sdc     3c3c84762f71996f9551aa3dc214ddec
constraints/shift.sdc          6a98094cbbc0ca3c0af57cebeeaaec6c
sources.md5                    0fa2269b2a295659441b5f3fc06a5fc1
=============================  ================================

The partition views of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was laid out, and its release run timed it, with the partition views that the
partition's hand-off holds. The files in the partition's build folder, which the top's flow and
sign-off read, have the same md5 as the hand-off's copies:

==============================  ================================  ==============
build folder                    md5                               hand-off copy
==============================  ================================  ==============
``prach_branch_slow.lib``       eb14ec94f27fa7454654f910e4e2ff9a  same
``prach_branch_typ.lib``        653bbbfe798e5cf60f8b9436d06b5b3f  same
``prach_branch_fast.lib``       055b95b87cd85f628d2897146e5d8fb9  same
``prach_branch.lef``            9dedff409cd29796c953751920c26c7a  same
``final.v``                     1a17a34e40d3a154ef02201a86fa533b  same (``prach_branch.v``)
``final.gds``                   f75866c8db3baaa23e6011bcd25ad932  same (``prach_branch.gds``)
==============================  ================================  ==============

The partition's timing models are written one corner a session, each from that corner's own
parasitics (the final stage's ``final_wires_slow.spef`` and ``final_wires_fast.spef``, and
``final.spef`` at typical), by the flow's abstract step.

Notes on the views
~~~~~~~~~~~~~~~~~~

* The SPEF files are those of the last stage's extraction with sign-off's via resistances. The
  slow and fast files differ from the typical one only in their ``*C_UNIT`` line (1.12 and
  0.88 PF).
* The top's timing models are written by the hand-off, one corner a session, each from that
  corner's SPEF and the partition's model of the same corner.
* The written constraints are one file a mode and corner (``LEVEL_MODE_CORNER.sdc``), each
  written in a session of that corner, so that the test modes' port delays are sign-off's own
  figures at that corner. Written in a session of both corners, as at first, the top group's
  test-mode ports kept only their bounds and ``scan_en`` the protocol's 4.5 to 5.5 ns, where
  sign-off takes 4.5 to 7.916 ns at slow and 2.956 to 5.956 ns at fast; the files of this
  hand-off carry those figures.
* The views' sessions write their logs into each level's own ``logs`` folder
  (``handoff_*.log``), outside the hand-off folder.

A first hand-off of these layouts was written in a development build whose partition had not
been judged by a sign-off run of its own in that folder; it is superseded by the one above. The
hand-off of the partition alone that was written earlier at release 1.2, from the layout of commit
``338f107``, is superseded too: the partition was laid out again since, with its outputs loaded
by 0.1 pF.

History
-------

The records below are of release 1.0's layouts and scripts. Their figures, chain lengths and
open items do not apply to release 1.2.

Release 1.0: descriptions and the first complete hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off now holds a scan description and a memory BIST description at each level, both
written by scripts from the handed-over netlist, and ``make handoff`` wrote every file of both
levels for the first time. The layouts are those of the last full sign-off, at commit dbed533
(``build/prach_top/final.odb`` and ``final.v``, and the partition's). The netlist simulations that
use both descriptions are in the run record Netlist simulations of the routed levels.

Scan description
^^^^^^^^^^^^^^^^

Cause
"""""

The description counted its 40 ns tester cycle from the ``test_clk`` rising edge at which
``test_phase`` rises, and gave only the times of ``scan_in``, ``scan_out`` and ``scan_en``. The
tester protocol now changes the scan and functional inputs 25 ns after the top's shift edge and
strobes the outputs 35 ns after it. Counted from the old start those fall at 35 ns, after all five group edges, and
at 45 ns, in the next cycle, so a pattern written from the description would be one cycle off on
every vector. The functional ports and the JTAG ports had no times at all.

Fix
"""

``scripts/scan_description.py`` counts the cycle from the ``test_clk`` falling edge 15 ns before
the top's edge and writes the protocol of the interface reference, section Scan, for every port.
Each port of the netlist must fall in exactly one class (scan, functional input or output by
capturing or launching group, ``apb_pslverr``, JTAG, held, reset, unused clock), and a port that
fits none stops the script. The hand-overs between groups are derived from the chains' group
order, and a chain that passes from an earlier edge to a later one stops it too. The chains and
their cells are traced as before, and the top's chains came out identical to the previous
script's.

=======================  ===============================================  ===============================================
item                     before                                           after
=======================  ===============================================  ===============================================
cycle start              ``test_clk`` rise at which ``test_phase`` rises  ``test_clk`` fall 15 ns before the top's edge
group edges              10, 15, 20, 25, 30 ns                            15, 20, 25, 30, 35 ns
``scan_in``              driven at 10 to 15 ns                            changed at 0 ns, stable by 10 ns
``scan_en``              changed at 35 ns                                 changed at 0 ns, stable by 10 ns
functional inputs        not given                                        changed at 0 ns, stable by 10 ns
``scan_out``             strobed at 0 ns                                  strobed at 10 ns, valid 5 to 15 ns
functional outputs       not given                                        strobed at 10 ns, ``apb_pslverr`` at 35 ns
JTAG and ``test_phase``  ``jtag_tms`` held at 1                           ``test_clk`` timing, ``jtag_tms`` held at 1
hand-overs               not given                                        six links, 35 ns of setup and 5 ns of hold between groups
partition description    one group on ``clk``                             its four places, and times from its own edge
=======================  ===============================================  ===============================================

``jtag_tms`` stays at 1 so that the TAP stays in Test-Logic-Reset and MBIST ``start`` is 0 in
every capture. Excerpt of ``prach_top_scan.json``::

   "groups": [{"name": "u_branch0", "module": "prach_branch", "clock": "shift_clk_b0", "edge_ns": 35.0,
               "registers_ns": [36.5, 38.5]}, ...
   "hand_over": [..., {"from": "u_branch0", "to": "u_branch1", "launch_ns": 35.0, "capture_ns": 70.0,
                       "setup_ns": 35.0, "hold_ns": 5.0}, ...
   "capture": [{"order": 1, "group": "top", "clock": "shift_clk_top", "edge_ns": 15.0}, ...
   "drive": [{"ports": ["scan_in[15:0]"], "taken_by": "u_branch0", "change_ns": 0.0, "stable_ns": 10.0}, ...
   "strobe": [{"ports": ["scan_out[15:0]"], "launched_by": "top", "strobe_ns": 10.0, "valid_ns": [5.0, 15.0],
               "shows": "the state after the group edges of the previous tester cycle"}, ...
              {"ports": ["apb_pslverr"], "strobe_ns": 35.0, "valid_ns": [30.0, 40.0], ...}]
   "longest_chain": 1149

The sixteen chains hold 1,144 to 1,149 flops: 194 or 195 in each partition and 368 or 369 in the
top.

BIST description
^^^^^^^^^^^^^^^^

``scripts/bist_description.py`` is new. It takes the banks from the netlists (cell, instance path,
words from the address pins and bits from the data pins), their numbering from the instance names
(``BIST_FAIL`` order), the march elements from the specification's section Memory BIST, and the
length, the JTAG instruction, the data register's length, the APB addresses and the record FIFO's
words from the RTL's constants. It stops when a bank is missing or of another shape, when the
FIFO's bank is not the last hypothesis's, or when the controller's last operation does not end
the specification's march. The top's description has all of this, and the partition's only its
banks, its BIST ports and the compare.

The length follows from the controller's waits, with an idle datapath::

   settle (SETTLE_CYCLES + 1)   9
   enable (ENABLE_CYCLES)       2
   march (10 operations x 512)  5,120
   drain (DRAIN_CYCLES)         12
   disable (DISABLE_CYCLES)     4
   request to done              5,147 core cycles, 40.37 us at 127.5 MHz

The specification gives 5,147 cycles. A probe module bound into the BIST run for this record, and
not kept in the project, counted 5,147 cycles of
``bist_busy``, 5,147 of ``fe0_ready`` low and 5,134 of ``A_BIST_EN`` at bank 19 (2 + 5,120 + 12),
on the final netlist and on the RTL alike. Excerpt of ``prach_top_bist.json``::

   {"bank": 9, "path": "u_branch2/g_lane[1].u_lane.u_bank.u_macro", "cell": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "words": 512, "bits": 64, "owner": "branch 2, lane 1", "fail_bit": 9}
   {"bank": 19, "path": "g_hypothesis[3].g_last.u_accumulator.u_bank.u_macro", ..., "record_fifo_words": [448, 511]}
   "algorithm": {"name": "March C-", "elements": ["up(w0)", "up(r0,w1)", "up(r1,w0)", "down(r0,w1)",
                 "down(r1,w0)", "up(r0)"], "operations_per_word": 10, "operations": 5120, ...}
   "jtag": {"instruction_bits": 4, "mbist_instruction": "1000", "data_register_bits": 24, ...}
   "record_fifo": {"bank": 19, "words": [448, 511], "depth": 64, ...}

Bad inputs
^^^^^^^^^^

Both scripts were run on broken inputs, and each run stopped with exit code 1:

====================================================  ===============================================================================================================
input                                                 message
====================================================  ===============================================================================================================
top netlist with an extra port ``spare_in``           prach_top: port spare_in falls in 0 port classes
top netlist, ``u_branch0`` and ``u_branch1`` swapped  the chains pass from u_branch1 to u_branch0, an earlier edge to a later one
top netlist without bank 19's SRAM cell               prach_top: banks [0, 1, ..., 18], expected [0, 1, ..., 19] at LANES = 4
specification with five march elements                rtl/mbist_controller.sv: the march ends at element 5, word 511, the specification has 5 elements over 512 words
====================================================  ===============================================================================================================

Hand-off
^^^^^^^^

::

   make handoff LEVEL=prach_branch THREADS=4     build/handoff/prach_branch: 24 files and manifest.md5
   make handoff LEVEL=prach_top THREADS=4        build/handoff/prach_top: 25 files and manifest.md5

The partition's views took 11 s. The top's views had been written by the same rules shortly before, in
about a minute, so the last call only added the descriptions and the manifest. Both manifests
check with ``md5sum -c``. The top's hand-off had held only its pin list and
constraint sources, and now also has its GDS, abstract, netlist, parasitics and timing models of
three corners, the four modes' constraints and both descriptions. The partition's hand-off was
rewritten from its final database, the one that the top was built on. The views'
sessions were run with ``OUT`` pointing at a folder of links to each level's database and views,
so that their logs stayed out of the levels' build folders, and ``sources.md5`` names the database
by that folder.

Open
^^^^

The current constraints still time the previous protocol in ``shift`` and ``capture``
(``scan_in`` 5.0 ns and ``scan_out`` 10.0 ns against ``shift_clk_top``, the other ports 10.0 ns
against their group's clock). The description's windows are therefore not yet checked by timing
on any layout. In the described protocol ``scan_in`` changes 5 ns after ``u_branch0``'s edge,
which leaves 1.5 ns of hold at its slowest register, and ``fe0_ready`` must be valid 10 ns after
that edge. Both must be timed on the final layouts.

The shift benches apply their own tester timing and not the description's. A copy of the top's
bench with the description's times passed, but no bench of the project reads the ``drive`` and
``strobe`` entries.

Final layouts
^^^^^^^^^^^^^

``make handoff`` ran again in the clean checkout of the final sign-off runs (the partition's
layout of commit ``1c22c63``, the top's of ``f4a31e2``), after ``make signoff`` at both levels,
with the scan description of the protocol in which each input changes 5 ns after the edge of the
group that takes it and each output is strobed 5 ns before the group's next edge::

   prach_branch: 16 chains, lengths 195 195 195 195 195 195 195 195 195 195 195 195 195 195 194 194
   prach_branch: 4 banks of 512 x 64
   build/handoff/prach_branch: 24 files and manifest.md5
   prach_top: 16 chains, lengths 1167 1167 1167 1167 1167 1167 1166 1166 1166 1166 1166 1166 1166 1166 1162 1162
   prach_top: 20 banks of 512 x 64, March C- of 5120 operations, 5147 core cycles from request to done
   build/handoff/prach_top: 25 files and manifest.md5

The top's hand-off holds its GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, the
SDC of each of the four modes and their sources, the pin list, the scan and BIST descriptions,
and the manifest of checksums.
