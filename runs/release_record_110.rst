.. ============================================================================
.. release_record_110.rst   SHA-256 of the views and route DEFs of release 1.10
.. ============================================================================

==============================================
Release 1.10: built views and route DEFs
==============================================

``make signoff`` in a clean clone of commit d67270e (release 1.10), with an
empty HOME, ran ``make release-record`` after the seven levels. For each
level it gives the sha256 of every committed LEF and Liberty view that the
level's sign-off configuration holds to a built one ([[rebuilt]]) beside
the built file's, and the sha256 of the level's route DEF
(``final/sod_top.def``) beside its release value (``runs/route_defs.sha256``).
Every built view equals the committed one byte for byte, and every route
DEF its release value. The LEF of each level is release 1.8's. The table below is
``build/release_record.txt`` of that run, as ``scripts/release_record.py``
wrote it.

========  ===========================  ================================================================  ================================================================  =====
Level     File                         Committed sha256                                                  Built sha256                                                      Equal
========  ===========================  ================================================================  ================================================================  =====
sod       views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod       views/sod_top_SS.lib         cd09bd470ed729e527c408784064e9fd61defb1cad4254c8ae3b5ce020081bd2  cd09bd470ed729e527c408784064e9fd61defb1cad4254c8ae3b5ce020081bd2  yes
sod       views/sod_top_TT.lib         def72ca3b3930de9085761fdbd7d686e8215c61b7dc25b226d3c38c19f7f5ac8  def72ca3b3930de9085761fdbd7d686e8215c61b7dc25b226d3c38c19f7f5ac8  yes
sod       views/sod_top_FF.lib         757d1afacd17598db6a76c1f7e7c976fa6a945a41e16844229d597901da18a51  757d1afacd17598db6a76c1f7e7c976fa6a945a41e16844229d597901da18a51  yes
sod       route DEF                    eecb84ceb888a3e29e62516f8cd52426f7f1cc26f8a76e4e1776ccce2cd66ec9  eecb84ceb888a3e29e62516f8cd52426f7f1cc26f8a76e4e1776ccce2cd66ec9  yes
sod_eco1  views/rev1.1/sod_top.lef     0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco1  views/rev1.1/sod_top_SS.lib  3b6e9d9612e755bc3500c625db6f651bb8c886b52668f0fde1bfd9b778dcd070  3b6e9d9612e755bc3500c625db6f651bb8c886b52668f0fde1bfd9b778dcd070  yes
sod_eco1  views/rev1.1/sod_top_TT.lib  6f66c35e5000c7e4e11d3c17ceb530e96371f8a5c926bb50d80a519f4daf26ed  6f66c35e5000c7e4e11d3c17ceb530e96371f8a5c926bb50d80a519f4daf26ed  yes
sod_eco1  views/rev1.1/sod_top_FF.lib  39a1ebf0da1454279f88de72c11ceb3a13a7fe26e944e8b4b6d75dacaf8ee9fe  39a1ebf0da1454279f88de72c11ceb3a13a7fe26e944e8b4b6d75dacaf8ee9fe  yes
sod_eco1  route DEF                    a9629e765ed01832cb057090e9f8cb1e46c427c2d548803a523b44516a8a1dd7  a9629e765ed01832cb057090e9f8cb1e46c427c2d548803a523b44516a8a1dd7  yes
sod_1g10  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_1g10  views/1g10/sod_top_SS.lib    f603a91711d48bfda21d458f942ec5c93173eb86a01e350b966fdb341661c869  f603a91711d48bfda21d458f942ec5c93173eb86a01e350b966fdb341661c869  yes
sod_1g10  views/1g10/sod_top_TT.lib    d8b89677540a7d41665ac36aa197b681b0b7273582be5f9c7c4aa43cb4049129  d8b89677540a7d41665ac36aa197b681b0b7273582be5f9c7c4aa43cb4049129  yes
sod_1g10  views/1g10/sod_top_FF.lib    945c27870733de3617c15fe99fc395df510a1b1be18f317701095a76f9415ed3  945c27870733de3617c15fe99fc395df510a1b1be18f317701095a76f9415ed3  yes
sod_1g10  route DEF                    be13b27171118ed697ae262cb9d5879118d2d712a9ac5b6e3793815d32d8b8ed  be13b27171118ed697ae262cb9d5879118d2d712a9ac5b6e3793815d32d8b8ed  yes
sod_lp    views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_lp    views/lp/sod_top_SS.lib      429b0e002566accb18e9fc97f685d397f8f89fdc3aa47f04d29fe308085c848b  429b0e002566accb18e9fc97f685d397f8f89fdc3aa47f04d29fe308085c848b  yes
sod_lp    views/lp/sod_top_TT.lib      018eddb427fdbfd3493667d8b70ff06b4a0c822a8d687c3754f5302f0f4d8977  018eddb427fdbfd3493667d8b70ff06b4a0c822a8d687c3754f5302f0f4d8977  yes
sod_lp    views/lp/sod_top_FF.lib      f89204f434a7a773c714f3f13ceff11b9d4bb290ffcc2b63e1ddabdaefdf507f  f89204f434a7a773c714f3f13ceff11b9d4bb290ffcc2b63e1ddabdaefdf507f  yes
sod_lp    route DEF                    4db9d2ce38dcfbe6e256bdc96e78e610e444baa01c95bf272e67cfbc1657dff4  4db9d2ce38dcfbe6e256bdc96e78e610e444baa01c95bf272e67cfbc1657dff4  yes
sod_eco2  views/sod_top.lef            0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  0afef8bf3fe9e5bbc81ad672b9f4eeaa710d1f71837465ac1b7b24bd70b7b4d3  yes
sod_eco2  views/eco2/sod_top_SS.lib    07511760ff50be017f3e1e51d8eae1d74c0ea78fbc39b5081bac492d12722260  07511760ff50be017f3e1e51d8eae1d74c0ea78fbc39b5081bac492d12722260  yes
sod_eco2  views/eco2/sod_top_TT.lib    09017f442d5cdb60c3595dc5a6f3955edd342228ad89531de2feabdddd936bd8  09017f442d5cdb60c3595dc5a6f3955edd342228ad89531de2feabdddd936bd8  yes
sod_eco2  views/eco2/sod_top_FF.lib    71b3e2ea6c20cb091f83946c02ccd7ce37b481cb6236e3578021be1be30975b3  71b3e2ea6c20cb091f83946c02ccd7ce37b481cb6236e3578021be1be30975b3  yes
sod_eco2  route DEF                    1984a9d10b2972f17a44a9710326f8160e26c476ef510495806bcbd16fc2a3cc  1984a9d10b2972f17a44a9710326f8160e26c476ef510495806bcbd16fc2a3cc  yes
sod_tall  views/tall/sod_top.lef       f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  f90afad4713f697b4ce9eea7bbc378e4c03bcf379b6ca8ab7dcbd2393a2d2dfe  yes
sod_tall  views/tall/sod_top_SS.lib    897bee57896542415c2ee46eac99dfa4fa77cb5e54d4c4e36d1df523740b0db0  897bee57896542415c2ee46eac99dfa4fa77cb5e54d4c4e36d1df523740b0db0  yes
sod_tall  views/tall/sod_top_TT.lib    70a109e1afc2e3ed5c42df1675787891552df03e135d21cc461040151827d853  70a109e1afc2e3ed5c42df1675787891552df03e135d21cc461040151827d853  yes
sod_tall  views/tall/sod_top_FF.lib    0e7902e933f7a18aeb265502d751a0332582df66b27fb3bf3f244bb74480b6e5  0e7902e933f7a18aeb265502d751a0332582df66b27fb3bf3f244bb74480b6e5  yes
sod_tall  route DEF                    a07c7c4cbbc7bca74e2c00077dc94695c0fbf530371f2dfdad9b6bf821bdaec0  a07c7c4cbbc7bca74e2c00077dc94695c0fbf530371f2dfdad9b6bf821bdaec0  yes
sod_hd    views/hd/sod_top.lef         97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  97ec4808fb449dd02f4fc308c844decab1a5592cb795755504aa1b4da1a4148c  yes
sod_hd    views/hd/sod_top_SS.lib      7aade98ff7f7a194ab7df3e1ba1b9bd0a8c624f0124e8a6cb5eab0f1159bdbc5  7aade98ff7f7a194ab7df3e1ba1b9bd0a8c624f0124e8a6cb5eab0f1159bdbc5  yes
sod_hd    views/hd/sod_top_TT.lib      62a417e7c68feab856981b8b54bb765a6b0c0c02189d61bb26a3de1f730eb65a  62a417e7c68feab856981b8b54bb765a6b0c0c02189d61bb26a3de1f730eb65a  yes
sod_hd    views/hd/sod_top_FF.lib      be43c6dd8a00be0c6bfe7cbd4c50c1e368770449b5ede8103829a7efa5dcf577  be43c6dd8a00be0c6bfe7cbd4c50c1e368770449b5ede8103829a7efa5dcf577  yes
sod_hd    route DEF                    9cc7bd02224228e580862c9e2c0061f88d5cdbf24e8dffbcc6c98d1fdcbca1bf  9cc7bd02224228e580862c9e2c0061f88d5cdbf24e8dffbcc6c98d1fdcbca1bf  yes
========  ===========================  ================================================================  ================================================================  =====
