.. ============================================================================
.. release_record_19.rst    SHA-256 of the views and route DEFs of release 1.9
.. ============================================================================

=============================================
Release 1.9: built views and route DEFs
=============================================

``make signoff`` in a clean clone of commit 615029e (release 1.9), with an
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
sod       views/sod_top_SS.lib         df0e3140a011546170b6aea927cedca839858d2cae9bbfa63f432325400a73ec  df0e3140a011546170b6aea927cedca839858d2cae9bbfa63f432325400a73ec  yes
sod       views/sod_top_TT.lib         51f8166a55d05ce959af0ed297aa406ac6d06eed1a572c1ed962f36457dc78bf  51f8166a55d05ce959af0ed297aa406ac6d06eed1a572c1ed962f36457dc78bf  yes
sod       views/sod_top_FF.lib         981d725b9e6a9dcc7484050238fad3c8b1cd7b7a2e153362c5b4c7f86b58198c  981d725b9e6a9dcc7484050238fad3c8b1cd7b7a2e153362c5b4c7f86b58198c  yes
sod       route DEF                    1a8676fe5d814d05bd75b8bca5d4dddb1cf112a8a6ffeb9ed03b2af36cd74c3c  1a8676fe5d814d05bd75b8bca5d4dddb1cf112a8a6ffeb9ed03b2af36cd74c3c  yes
sod_eco1  views/rev1.1/sod_top.lef     0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco1  views/rev1.1/sod_top_SS.lib  39134c6bd18969d47cbe3032ffb27adbf15804057fd6f34c34a7e6a74d4bf71b  39134c6bd18969d47cbe3032ffb27adbf15804057fd6f34c34a7e6a74d4bf71b  yes
sod_eco1  views/rev1.1/sod_top_TT.lib  03dae2fcd524e862afc1e586a998532f062aad6a02259192083432f32ddb6cc8  03dae2fcd524e862afc1e586a998532f062aad6a02259192083432f32ddb6cc8  yes
sod_eco1  views/rev1.1/sod_top_FF.lib  e5555b2104573f944da878b5d2e3b4bf06a3ccd9e8c6e7449a534abfec645c58  e5555b2104573f944da878b5d2e3b4bf06a3ccd9e8c6e7449a534abfec645c58  yes
sod_eco1  route DEF                    cb98ae8efc92d8f67dccc8b6e3dc8e0ab098cd6c4dc4715fc32de08e50fb866d  cb98ae8efc92d8f67dccc8b6e3dc8e0ab098cd6c4dc4715fc32de08e50fb866d  yes
sod_1g10  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_1g10  views/1g10/sod_top_SS.lib    cbc8c1e40d44b7d49e25706f463102bc88d9e6f2fff2ec3d6688864cfec6e30a  cbc8c1e40d44b7d49e25706f463102bc88d9e6f2fff2ec3d6688864cfec6e30a  yes
sod_1g10  views/1g10/sod_top_TT.lib    3164f074d7282c73e20bf82d289d956b152c48d7a1423e36056808400fbc4f27  3164f074d7282c73e20bf82d289d956b152c48d7a1423e36056808400fbc4f27  yes
sod_1g10  views/1g10/sod_top_FF.lib    30e2d0c41601848e996431b8c1c90e6aae6bd8f7d15db64992e906b83e268df1  30e2d0c41601848e996431b8c1c90e6aae6bd8f7d15db64992e906b83e268df1  yes
sod_1g10  route DEF                    01ca3b4aea0419918de0d62f62a02cb8d11323327a0fb2cc4fa56cdce5b8ef4d  01ca3b4aea0419918de0d62f62a02cb8d11323327a0fb2cc4fa56cdce5b8ef4d  yes
sod_lp    views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_lp    views/lp/sod_top_SS.lib      8bdff1d589f95b68008e2e5f7f74c95ce7e3edec5418898ae4ed1ed0188fab60  8bdff1d589f95b68008e2e5f7f74c95ce7e3edec5418898ae4ed1ed0188fab60  yes
sod_lp    views/lp/sod_top_TT.lib      12540a91fe735cf32ffdab8153746ee32fd81520412f427fab8c569ca324d15e  12540a91fe735cf32ffdab8153746ee32fd81520412f427fab8c569ca324d15e  yes
sod_lp    views/lp/sod_top_FF.lib      bb3bd80e1935e9659da8dd782a813b30780eff4abd29127e9dad8e944a670c6c  bb3bd80e1935e9659da8dd782a813b30780eff4abd29127e9dad8e944a670c6c  yes
sod_lp    route DEF                    1708aeb8e9b947c17624d3a54ed9aaba0580e351d447992b1c06bed03c46dd06  1708aeb8e9b947c17624d3a54ed9aaba0580e351d447992b1c06bed03c46dd06  yes
sod_eco2  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco2  views/eco2/sod_top_SS.lib    982a6b0d99302b61c95e6e65015cc4abfda3f20f3195257b62c23e5606facd48  982a6b0d99302b61c95e6e65015cc4abfda3f20f3195257b62c23e5606facd48  yes
sod_eco2  views/eco2/sod_top_TT.lib    53f01217dcc5e18e59e946bfc7b5ed2868d9e5409a82c14973f48111219cc478  53f01217dcc5e18e59e946bfc7b5ed2868d9e5409a82c14973f48111219cc478  yes
sod_eco2  views/eco2/sod_top_FF.lib    789e8fcb8528e04e124c8e49690620e60a0b2ba955de921b0a6692c13df708e2  789e8fcb8528e04e124c8e49690620e60a0b2ba955de921b0a6692c13df708e2  yes
sod_eco2  route DEF                    f8255c77ca9338e9994d2829ddd06db0535c9f341bd9f08b867889341d07052b  f8255c77ca9338e9994d2829ddd06db0535c9f341bd9f08b867889341d07052b  yes
sod_tall  views/tall/sod_top.lef       f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  yes
sod_tall  views/tall/sod_top_SS.lib    75fd255206c7e22a2fae9c120e1f837eb43599796d1af918c591cf5b4f224f51  75fd255206c7e22a2fae9c120e1f837eb43599796d1af918c591cf5b4f224f51  yes
sod_tall  views/tall/sod_top_TT.lib    41ac0e81b515676f8f0966de3a88fb857613d3ec94ea9bf12e25fc3775fa9d89  41ac0e81b515676f8f0966de3a88fb857613d3ec94ea9bf12e25fc3775fa9d89  yes
sod_tall  views/tall/sod_top_FF.lib    b086b256344c05b38ea48872ba32c1fcb73fb2c072fa0f807fbef358d8baa3b4  b086b256344c05b38ea48872ba32c1fcb73fb2c072fa0f807fbef358d8baa3b4  yes
sod_tall  route DEF                    f03c300777b20063d12e39bb47f99ba055915f14379662a157c96c3f103e1135  f03c300777b20063d12e39bb47f99ba055915f14379662a157c96c3f103e1135  yes
sod_hd    views/hd/sod_top.lef         97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  yes
sod_hd    views/hd/sod_top_SS.lib      721d5c692188124eb615bf649a29ee96fcf82bc55c40be3db44202cd0d26a111  721d5c692188124eb615bf649a29ee96fcf82bc55c40be3db44202cd0d26a111  yes
sod_hd    views/hd/sod_top_TT.lib      7b0d20cbde4ab7100552ef4b2161453a71b194e109e9248623a681331deedccc  7b0d20cbde4ab7100552ef4b2161453a71b194e109e9248623a681331deedccc  yes
sod_hd    views/hd/sod_top_FF.lib      f66087064c44a52f3f8ad4cd3c0eea6750a16fa58523d706d478d13f0181f699  f66087064c44a52f3f8ad4cd3c0eea6750a16fa58523d706d478d13f0181f699  yes
sod_hd    route DEF                    dc4d8153e4573b10d7a3196cdb5203c721244f93be0c864e38884c0038de8cd8  dc4d8153e4573b10d7a3196cdb5203c721244f93be0c864e38884c0038de8cd8  yes
========  ===========================  ================================================================  ================================================================  =====
