.. ==========================================================================
.. 2026-12-23-release-1.0.rst -- release 1.0 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.0
=====================================

Release 1.0 takes its figures from the clean ``make signoff`` at commit
``0d1e4d4`` (run record Clean Sign-off of Both Levels), in which both levels
give SIGNOFF PASS and every project check passes. The release bars and the
hand-off views were run afterwards in the same clone, on the same build and
at the same commit, with a clean work tree.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============ ===============================================
Command                                              Time         Verdict
==================================================== ============ ===============================================
``make signoff SIGNOFF_FLAGS=--record``              50 min 48 s  SIGNOFF PASS at both levels, every check passes
``signoff run signoff/bis_view.toml --release``      3 min 11 s   ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     8 min 45 s   ``SIGNOFF PASS odell_bis: 31 passed``
``make handoff``                                     2 min 12 s   both sets written and read back
==================================================== ============ ===============================================

The release runs also pass the ``record`` check, which holds their figures
within 2% of ``runs/signoff.csv``.

2. Hand-off Read-back
=====================

``make handoff`` reads each set in a fresh timer session per mode and
corner. Its summary is::

   level      mode   corner   setup_ns    hold_ns  result
   bis_view   func   slow       1.773      0.197  pass
   bis_view   func   typ        3.359      0.101  pass
   bis_view   func   fast       3.687      0.043  pass
   bis_view   shift  slow      18.073      0.197  pass
   bis_view   shift  typ       18.389      0.101  pass
   bis_view   shift  fast      18.558      0.043  pass
   odell_bis  func   slow       1.039      0.228  pass
   odell_bis  func   typ        3.287      0.136  pass
   odell_bis  func   fast       3.896      0.085  pass
   odell_bis  shift  slow      11.040      0.175  pass
   odell_bis  shift  typ       12.917      0.123  pass
   odell_bis  shift  fast      13.942      0.057  pass
   bis_view   views  all            -          -  pass
   odell_bis  views  all            -          -  pass

These slacks are read with the kit's cell Liberty and the stand-alone SDC,
so they differ from sign-off's, which reads the flow platform's copy (run
record Clean Sign-off of Both Levels, Section 5). The top's figures rest on
the partition's timing views and are estimates.

3. Manifest Checksums
=====================

The files of both hand-off sets are given in the following table with
their checksums, as each set's ``manifest.tsv`` lists them (commit
``0d1e4d4``, clean work tree).

=========== ======================= ================================================================
Level       File                    SHA-256
=========== ======================= ================================================================
bis_view    ``bis_view.gds``        ca8e7607270de644798fb862906fc64539704c9d6f93cbc2785f277b495005b0
bis_view    ``bis_view.lef``        81d8a26f741b6018340d685dce72161fc5c71a8d3d0def879a888e06bffc0843
bis_view    ``bis_view_slow.lib``   d9093ef5c7f7fd705eb89d6fd312a63adbe2d8fd6d8ed1d57eaa9057007611d8
bis_view    ``bis_view_typ.lib``    dd2b6a88e74f7e8b8ec71c1b300bafc0929a2f05395e72a6c55f15297909049f
bis_view    ``bis_view_fast.lib``   ecb7439ccd51315290a0edf295752d0ea970c4689a7c0e2e90d69baa01bd6573
bis_view    ``bis_view.v``          edb9293cd970cbe69076ad3558bade5755e1a34e4b18fa0969630a75bfd7cc49
bis_view    ``bis_view_pwr.v``      0d819290f5f3e61d796a613844e638f561d8d133d31ade10971be5e43583dc78
bis_view    ``bis_view_slow.spef``  3637a090a21f607a81d3287963b7a0ee8f7f0e42c4e00aa88574d0e5a5279327
bis_view    ``bis_view_typ.spef``   957e7d9f3560f86d987f6b76b6736f9e37ff672c04709cd8a125a1723e8af7a4
bis_view    ``bis_view_fast.spef``  9b6030e57c693c2aeb9a4ec4ca86632fb521b80bb467ed8db76f27925b97f39a
bis_view    ``bis_view_func.sdc``   e9691f55f4f24f6889aa9290f9df8775805be3ad4626e0a16a5b43b3dd57fa9b
bis_view    ``bis_view_shift.sdc``  4e8e02deb7f93802240273f6946d0e464e1108429e64a49c7fb37c87d2160dbf
odell_bis   ``odell_bis.gds``       1baf5891ff4c2d041d341a333ec0ef7ca237057d6582ba711724ae9e55cd0b1b
odell_bis   ``odell_bis.lef``       60b92cda89795f02f025a02c15153b0f115cd68ecb6c55da52cc5d412ee4d7ac
odell_bis   ``odell_bis_slow.lib``  4624c2b4fbfc4d69e3928a1ac43dc3117cae4bed645cb9f00d513451c5ed6963
odell_bis   ``odell_bis_typ.lib``   f5dba93dd481e6be827159d204a94f20134af22bba880aee562d29c64cecb27a
odell_bis   ``odell_bis_fast.lib``  976df7486c9f8eb6f7eddb422632a359271fa248e0637d2748db415d587d70ad
odell_bis   ``odell_bis.v``         a35b5b794fa76a748fe0ebffcfbfbfa568ec80fe57039534d59479f5479e39fe
odell_bis   ``odell_bis_pwr.v``     510e0134edefc8c5ac62bb21973080c1c14334e11336d63a2bec5afb631903f8
odell_bis   ``odell_bis_slow.spef`` 1176f6ecb787f6359765a28d345a6a55e908edaca9b3e02edc72e3d167f5df1a
odell_bis   ``odell_bis_typ.spef``  2fedc2cac4e94400ebfd30826c5942de3e1e7c762b5451b5ccec8aea0097cca1
odell_bis   ``odell_bis_fast.spef`` 56e63e1acd5b79db5e611895e82effb8363b06da265666a2f4a0bff0db82c77d
odell_bis   ``odell_bis_func.sdc``  4d9a917f165965723b179d43862802724daa0b3c5076750119458434a7cabd9f
odell_bis   ``odell_bis_shift.sdc`` 7df2c234c2fcc75445c9c0639e5c064714af15d96fab073d5864aadc8deff24a
=========== ======================= ================================================================
