.. ============================================================================
.. release_record_18.rst    SHA-256 of the views and route DEFs of release 1.8
.. ============================================================================

=============================================
Release 1.8: built views and route DEFs
=============================================

``make signoff`` in a clean clone of commit 581b6ce (release 1.8), with an
empty HOME, ran ``make release-record`` after the seven levels. For each
level it gives the sha256 of every committed LEF and Liberty view that the
level's sign-off configuration holds to a built one ([[rebuilt]]) beside
the built file's, and the sha256 of the level's route DEF
(``final/sod_top.def``) beside its release value (``runs/route_defs.sha256``).
Sign-off's rebuilt check, which passed at every level, holds the views to
the build within its tolerance; the table shows that each built view also
equals the committed one byte for byte, and each route DEF its release
value. The table below is ``build/release_record.txt`` of that run, as
``scripts/release_record.py`` wrote it.

========  ===========================  ================================================================  ================================================================  =====
Level     File                         Committed sha256                                                  Built sha256                                                      Equal
========  ===========================  ================================================================  ================================================================  =====
sod       views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod       views/sod_top_SS.lib         8b9ca994b08a5d8c1696e47867657aee33dc7c28359d49884cf7b9b818263bd6  8b9ca994b08a5d8c1696e47867657aee33dc7c28359d49884cf7b9b818263bd6  yes
sod       views/sod_top_TT.lib         a196c9ec059af5571523046143c0a89617decac4106ca889482a81234164b6de  a196c9ec059af5571523046143c0a89617decac4106ca889482a81234164b6de  yes
sod       views/sod_top_FF.lib         53e1d3d3537cf5d705fc5aa7d4ee6758619562bec6679f7e925d1ecd76b96ccd  53e1d3d3537cf5d705fc5aa7d4ee6758619562bec6679f7e925d1ecd76b96ccd  yes
sod       route DEF                    e2d34b2f33300eefd5a6c7c2cea03be5f28484741aaecba40d776e7d46e6f754  e2d34b2f33300eefd5a6c7c2cea03be5f28484741aaecba40d776e7d46e6f754  yes
sod_eco1  views/rev1.1/sod_top.lef     0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco1  views/rev1.1/sod_top_SS.lib  f9205fc4ba6448974318248c2455392f8ced1803ffd7459d25512004580a40d3  f9205fc4ba6448974318248c2455392f8ced1803ffd7459d25512004580a40d3  yes
sod_eco1  views/rev1.1/sod_top_TT.lib  5a1ad53cd1f814f1eea3c70a42fd9597f19f1ce0dc2055fadee8490fe4aa6d3f  5a1ad53cd1f814f1eea3c70a42fd9597f19f1ce0dc2055fadee8490fe4aa6d3f  yes
sod_eco1  views/rev1.1/sod_top_FF.lib  37b245adf12e8b6849dc7e5296bca9287f261288682a027ec98030d75abb5924  37b245adf12e8b6849dc7e5296bca9287f261288682a027ec98030d75abb5924  yes
sod_eco1  route DEF                    11f91214eff6dc4d87fe1b382db471f54fbfdd620616d73374a00dba95e17782  11f91214eff6dc4d87fe1b382db471f54fbfdd620616d73374a00dba95e17782  yes
sod_1g10  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_1g10  views/1g10/sod_top_SS.lib    a9853c791ad1a6eb070768649d201ff9cbd2e140bded5f42d56c89730efa971e  a9853c791ad1a6eb070768649d201ff9cbd2e140bded5f42d56c89730efa971e  yes
sod_1g10  views/1g10/sod_top_TT.lib    5266423e0a77c2fb40160843a0dc876b6a756cb7e29f02644b2b507589a6c84d  5266423e0a77c2fb40160843a0dc876b6a756cb7e29f02644b2b507589a6c84d  yes
sod_1g10  views/1g10/sod_top_FF.lib    6164d0566687a947d1855b2b7a88573cf6dfca4defc67ae9201f41de00d759a5  6164d0566687a947d1855b2b7a88573cf6dfca4defc67ae9201f41de00d759a5  yes
sod_1g10  route DEF                    f7756557b46e795f16121de3b23d9da06b287484cf7aac5803374758876e608a  f7756557b46e795f16121de3b23d9da06b287484cf7aac5803374758876e608a  yes
sod_lp    views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_lp    views/lp/sod_top_SS.lib      cc572b4994706aaa8dde2bbe6f58a18b74f7d56157a37687fbddccf92a14a9cb  cc572b4994706aaa8dde2bbe6f58a18b74f7d56157a37687fbddccf92a14a9cb  yes
sod_lp    views/lp/sod_top_TT.lib      b945a5a04441fb953ff43dfb9575dbae547b3d3cc52a6bda51e57e531232ebd4  b945a5a04441fb953ff43dfb9575dbae547b3d3cc52a6bda51e57e531232ebd4  yes
sod_lp    views/lp/sod_top_FF.lib      76cf1baf7b6cadb3fa75e8853e6c958d9c85fc26c82bfd9a93cf70ca3714ce1d  76cf1baf7b6cadb3fa75e8853e6c958d9c85fc26c82bfd9a93cf70ca3714ce1d  yes
sod_lp    route DEF                    2aeaf56f546a7b7d9e0a1f5db050dfde8cf9ff9b8f848efc10db613c21b54163  2aeaf56f546a7b7d9e0a1f5db050dfde8cf9ff9b8f848efc10db613c21b54163  yes
sod_eco2  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco2  views/eco2/sod_top_SS.lib    1ca964f6d5f831783dfd80bfb744962788cb27e88c32dd652dd343f6b75d0a2a  1ca964f6d5f831783dfd80bfb744962788cb27e88c32dd652dd343f6b75d0a2a  yes
sod_eco2  views/eco2/sod_top_TT.lib    63951bcb1796dd74b947b9d748e6fabea9b8cd973fd7dc45f4c9a41d333ee37b  63951bcb1796dd74b947b9d748e6fabea9b8cd973fd7dc45f4c9a41d333ee37b  yes
sod_eco2  views/eco2/sod_top_FF.lib    1ba4a3e040c7cd582405081d3e1682977b825d157d1dfb60b532441d57024aec  1ba4a3e040c7cd582405081d3e1682977b825d157d1dfb60b532441d57024aec  yes
sod_eco2  route DEF                    6abf86ba2a260caf4a85b600c51c6cf13d65e56fa6b87b67537aa46e4e1ec10d  6abf86ba2a260caf4a85b600c51c6cf13d65e56fa6b87b67537aa46e4e1ec10d  yes
sod_tall  views/tall/sod_top.lef       f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  yes
sod_tall  views/tall/sod_top_SS.lib    0e5c447555db0ad34b32d40c9d18ac545b914b842db47db20ceda2239c640f19  0e5c447555db0ad34b32d40c9d18ac545b914b842db47db20ceda2239c640f19  yes
sod_tall  views/tall/sod_top_TT.lib    5da828518194902cb39d6195de52052c873f057aa258e8eeae9ef7f10dce893f  5da828518194902cb39d6195de52052c873f057aa258e8eeae9ef7f10dce893f  yes
sod_tall  views/tall/sod_top_FF.lib    c66a2f371da2bde6a035c7920a01eb9c6b1c4a92adfcc6ec67933b36a4ea5a17  c66a2f371da2bde6a035c7920a01eb9c6b1c4a92adfcc6ec67933b36a4ea5a17  yes
sod_tall  route DEF                    6b7afa9e0343fc15ee37de9850d936640fb911b0b0f1ecda706cc4e5579a1a65  6b7afa9e0343fc15ee37de9850d936640fb911b0b0f1ecda706cc4e5579a1a65  yes
sod_hd    views/hd/sod_top.lef         97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  yes
sod_hd    views/hd/sod_top_SS.lib      b727295d4c3b055a75259b0454752f87f788c55da923f1bc5a3a02c0d09170c2  b727295d4c3b055a75259b0454752f87f788c55da923f1bc5a3a02c0d09170c2  yes
sod_hd    views/hd/sod_top_TT.lib      a6329cb1e54b4082ec11544e6b91627229778eff528e319bba0b5bab45ca1024  a6329cb1e54b4082ec11544e6b91627229778eff528e319bba0b5bab45ca1024  yes
sod_hd    views/hd/sod_top_FF.lib      c881e2fb5ba78486f07e259043e816400693b49a00e9a75b05bbccbfac1a9b8e  c881e2fb5ba78486f07e259043e816400693b49a00e9a75b05bbccbfac1a9b8e  yes
sod_hd    route DEF                    0d689188ecd618d3c23b0cf601289f649278571e86db01ab49aa575a8a98f1e9  0d689188ecd618d3c23b0cf601289f649278571e86db01ab49aa575a8a98f1e9  yes
========  ===========================  ================================================================  ================================================================  =====
