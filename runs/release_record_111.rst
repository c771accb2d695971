.. ============================================================================
.. release_record_111.rst   SHA-256 of the views and route DEFs of release 1.11
.. ============================================================================

==============================================
Release 1.11: built views and route DEFs
==============================================

``make signoff`` in a clean clone of commit ed7f5ea (release 1.11), with an
empty HOME, ran ``make release-record`` after the seven levels. For each
level it gives the sha256 of every committed LEF and Liberty view that the
level's sign-off configuration holds to a built one ([[rebuilt]]) beside
the built file's, and the sha256 of the level's route DEF
(``final/sod_top.def``) beside its release value (``runs/route_defs.sha256``).
Every built view equals the committed one byte for byte, and every route
DEF its release value. The LEF of each level is release 1.8's. The table
below is ``build/release_record.txt`` of that run, as
``scripts/release_record.py`` wrote it.

========  ===========================  ================================================================  ================================================================  =====
Level     File                         Committed sha256                                                  Built sha256                                                      Equal
========  ===========================  ================================================================  ================================================================  =====
sod       views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod       views/sod_top_SS.lib         11d866068acbc93b5911e9bd4f23d21c13882364a95e3466ec7c3b551b5a05ae  11d866068acbc93b5911e9bd4f23d21c13882364a95e3466ec7c3b551b5a05ae  yes
sod       views/sod_top_TT.lib         1f96c7b87b8774302b6b802022764e0c3067e2fb6b2b87fee7ae1b10fad5b0f1  1f96c7b87b8774302b6b802022764e0c3067e2fb6b2b87fee7ae1b10fad5b0f1  yes
sod       views/sod_top_FF.lib         77c24693e12fda0f70d4ab139f6a0fa34eac9d8a1a2e2e332d51ccd64472a946  77c24693e12fda0f70d4ab139f6a0fa34eac9d8a1a2e2e332d51ccd64472a946  yes
sod       route DEF                    47dd40ae4ece6f39c5cfd4dd3f7b2a369d6c1a925fcdc4aeeb6cb74160a6a6a3  47dd40ae4ece6f39c5cfd4dd3f7b2a369d6c1a925fcdc4aeeb6cb74160a6a6a3  yes
sod_eco1  views/rev1.1/sod_top.lef     0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco1  views/rev1.1/sod_top_SS.lib  945789a37dec14650aaad7e9d4469340080f10a7bfe8de29eda28aad82c2ae86  945789a37dec14650aaad7e9d4469340080f10a7bfe8de29eda28aad82c2ae86  yes
sod_eco1  views/rev1.1/sod_top_TT.lib  a9acbb800a1873aea12bac18f04f9028a3ade326ef0e9ea8370873ba85275add  a9acbb800a1873aea12bac18f04f9028a3ade326ef0e9ea8370873ba85275add  yes
sod_eco1  views/rev1.1/sod_top_FF.lib  694c5283d74b9911badd33ccc30bcc82124e36d617b7608cdb53015b54c6263b  694c5283d74b9911badd33ccc30bcc82124e36d617b7608cdb53015b54c6263b  yes
sod_eco1  route DEF                    b41317b9411e0c6473b577a0bd4a4c99d8e87d4ad9702c97ce022eb5ef30a0c6  b41317b9411e0c6473b577a0bd4a4c99d8e87d4ad9702c97ce022eb5ef30a0c6  yes
sod_1g10  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_1g10  views/1g10/sod_top_SS.lib    5b1cc129f39005087ea0d2fea790267e2ceb5b4ed6642dc11c73c417d279a8e6  5b1cc129f39005087ea0d2fea790267e2ceb5b4ed6642dc11c73c417d279a8e6  yes
sod_1g10  views/1g10/sod_top_TT.lib    ae4c454c324e4c032ce7c0d0d23f584ca04723e38dc5a8833580b913eecb8e0c  ae4c454c324e4c032ce7c0d0d23f584ca04723e38dc5a8833580b913eecb8e0c  yes
sod_1g10  views/1g10/sod_top_FF.lib    e8c2057be8f53f634fdc40c59926a001707a679debdb0b7b1405bd24366a95a5  e8c2057be8f53f634fdc40c59926a001707a679debdb0b7b1405bd24366a95a5  yes
sod_1g10  route DEF                    ae2959c8be333168afc61f40a0ec49ff6dfbdc820dead5bb7ce0a47a0987b640  ae2959c8be333168afc61f40a0ec49ff6dfbdc820dead5bb7ce0a47a0987b640  yes
sod_lp    views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_lp    views/lp/sod_top_SS.lib      260b583cc4c3b8b28077e9903f5c059f92dc0a5cfd9646c0b1824af965bd9af5  260b583cc4c3b8b28077e9903f5c059f92dc0a5cfd9646c0b1824af965bd9af5  yes
sod_lp    views/lp/sod_top_TT.lib      97361d660f8d0b8c39ce10ddbc6d8b703a2c1b2af52b3a8354d858d35864cec1  97361d660f8d0b8c39ce10ddbc6d8b703a2c1b2af52b3a8354d858d35864cec1  yes
sod_lp    views/lp/sod_top_FF.lib      4a2e1db2eb564beb2fc932ff96a9583e3ac5d24bc780fcfbc091eae894ad34fa  4a2e1db2eb564beb2fc932ff96a9583e3ac5d24bc780fcfbc091eae894ad34fa  yes
sod_lp    route DEF                    6a5bc8a1f4d01823fd924a61198f832396824b6723db44d68cd103d04e8cc8ac  6a5bc8a1f4d01823fd924a61198f832396824b6723db44d68cd103d04e8cc8ac  yes
sod_eco2  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco2  views/eco2/sod_top_SS.lib    7d22d5b689a7719d26574fd931b34b2f3ec9c88e967672bab06c5a4303b5208c  7d22d5b689a7719d26574fd931b34b2f3ec9c88e967672bab06c5a4303b5208c  yes
sod_eco2  views/eco2/sod_top_TT.lib    fa58350642e15f42602a8178bffee3fe0592e79d686cf5e90a5b888ee141bb85  fa58350642e15f42602a8178bffee3fe0592e79d686cf5e90a5b888ee141bb85  yes
sod_eco2  views/eco2/sod_top_FF.lib    5bbaef0474f2c99a21c48b807d3eda8003d0142d691aeda17e59434992fe0f8e  5bbaef0474f2c99a21c48b807d3eda8003d0142d691aeda17e59434992fe0f8e  yes
sod_eco2  route DEF                    c4e0a99e466ef9cccec404d855e127a18a1057dcdf87e2ffdec5645a43f6c24c  c4e0a99e466ef9cccec404d855e127a18a1057dcdf87e2ffdec5645a43f6c24c  yes
sod_tall  views/tall/sod_top.lef       f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  yes
sod_tall  views/tall/sod_top_SS.lib    29a1467b8cb2027f015414efc9ada058c710e3b9b01b4e79d32171e81977637b  29a1467b8cb2027f015414efc9ada058c710e3b9b01b4e79d32171e81977637b  yes
sod_tall  views/tall/sod_top_TT.lib    c53cc8650463bac943fe092f6899bc688da705c43df745a81b6de17418742191  c53cc8650463bac943fe092f6899bc688da705c43df745a81b6de17418742191  yes
sod_tall  views/tall/sod_top_FF.lib    6438ae47fe72dbea45588bf7eb5382e0bb8d8f44798cd022271c02b94f62c9cf  6438ae47fe72dbea45588bf7eb5382e0bb8d8f44798cd022271c02b94f62c9cf  yes
sod_tall  route DEF                    97681f67ce901a1c8a10e64d8671ffb749cf1ae531c74cfb6c27f4bdcfcbad4c  97681f67ce901a1c8a10e64d8671ffb749cf1ae531c74cfb6c27f4bdcfcbad4c  yes
sod_hd    views/hd/sod_top.lef         97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  yes
sod_hd    views/hd/sod_top_SS.lib      7318dc3de469b228e6c737054eb94fa46cdee557ef339c17cd657007bfd1d00c  7318dc3de469b228e6c737054eb94fa46cdee557ef339c17cd657007bfd1d00c  yes
sod_hd    views/hd/sod_top_TT.lib      1c8ab239fb21222acf193abe64a0c4b37f4f9b6705ae64ca1602d07b62901eca  1c8ab239fb21222acf193abe64a0c4b37f4f9b6705ae64ca1602d07b62901eca  yes
sod_hd    views/hd/sod_top_FF.lib      fb06eb535b98ccf6e77c2a871b44f4a9891e79838a8c7ff06f4e96e1c245e4ae  fb06eb535b98ccf6e77c2a871b44f4a9891e79838a8c7ff06f4e96e1c245e4ae  yes
sod_hd    route DEF                    03cea72152024f890bdd939b1f039480ef6faf4faf106f4e321d4acbacf4a141  03cea72152024f890bdd939b1f039480ef6faf4faf106f4e321d4acbacf4a141  yes
========  ===========================  ================================================================  ================================================================  =====
