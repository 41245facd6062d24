Runs
====

One row for each run that reached a stage past placement. Setup is the worst
slack at the slow corner in mode ``func``, hold the worst at the fast corner,
both in ps. The figures come from the sign-off run where the row says so, else
from the ECO stage's report on extracted parasitics. Overflow is that of
global routing, which stops on any. DRC counts the router's markers after
detailed routing and, for sign-off runs, the deck's judged markers as well.
Cell area leaves out fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 1
     - lane
     - 9c4d504
     - sign-off, FAIL (clock slew)
     - +38.6
     - 0
     - +14.6
     - 0
     - 0
     - 4,410
   * - 2
     - projection
     - e1f9fe4
     - GDS
     - +21.1
     - 0
     - +16.9
     - 0
     - 0
     - 4,322
   * - 3
     - lane
     - 4ee95ca
     - sign-off, OPEN (gatesim, mutants)
     - +33.4
     - 0
     - +14.9
     - 0
     - 0
     - 4,329
   * - 4
     - projection
     - e1f9fe4
     - sign-off, FAIL (pending rows, unread inputs)
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 5
     - top
     - 25b7470
     - GDS
     - +37.1
     - 0
     - +15.5
     - 0
     - 18
     - 1,917
   * - 6
     - top
     - 25b7470
     - sign-off, FAIL (ir 6.97%, gatesim, levels, scan_in pins)
     - +39.9
     - 0
     - +15.4
     - 0
     - 0
     - 1,974
   * - 7
     - top
     - 8bac9df
     - GDS (grid and columns revised, no whole run)
     - +25.9
     - 0
     - +17.6
     - 0
     - 0
     - 1,900
   * - 8
     - top
     - 2757ca0
     - GDS, with ``--only equiv,rtl`` and ``--only power,ir`` (no whole run)
     - +19.2
     - 0
     - +14.9
     - 0
     - 0
     - n/m
   * - 9
     - lane
     - eb30711
     - sign-off, PASS
     - +33.4
     - 0
     - +14.9
     - 0
     - 0
     - 4,329
   * - 10
     - projection
     - eb30711
     - sign-off, FAIL (two pending rows under checks that passed)
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 11
     - projection
     - eb30711
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 12
     - top
     - eb30711
     - sign-off, PASS
     - +16.8
     - 0
     - +14.9
     - 0
     - 0
     - 1,900
   * - 13
     - lane
     - eb30711
     - sign-off with ``--release``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 14
     - projection
     - eb30711
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 15
     - top
     - 852cc87
     - sign-off, stopped (electrical: ``scan_in[2]`` without a port buffer)
     - n/m
     - n/m
     - n/m
     - 0
     - n/m
     - n/m
   * - 16
     - top
     - 852cc87
     - sign-off, every check but drc passed; stopped in drc
     - +52.6
     - 0
     - +15.5
     - 0
     - n/m
     - n/m
   * - 17
     - lane
     - eb30711
     - sign-off from a clean checkout, ``--record``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 18
     - projection
     - eb30711
     - sign-off from a clean checkout, ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 19
     - top
     - 852cc87
     - sign-off from a clean checkout, ``--record``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 20
     - lane
     - eb30711
     - sign-off with ``--release``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 21
     - projection
     - eb30711
     - sign-off with ``--release``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 22
     - top
     - 852cc87
     - sign-off with ``--release``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 23
     - lane 1.1
     - cbf2c49
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 24
     - top 1.1
     - 8f42661
     - sign-off with ``--record``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 25
     - lane
     - ac7d34a
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 26
     - projection
     - ac7d34a
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 27
     - top
     - ac7d34a
     - sign-off with ``--record``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 28
     - lane 1.1
     - ac7d34a
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 29
     - top 1.1
     - ac7d34a
     - sign-off with ``--record``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 30
     - lane 1.1
     - 71bf7f2
     - sign-off with ``--release``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 31
     - lane 1.1
     - 68f7c72
     - sign-off with ``--release``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 32
     - top 1.1
     - 68f7c72
     - sign-off with ``--release``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 33
     - lane
     - 68f7c72
     - sign-off with ``--release``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 34
     - projection
     - 68f7c72
     - sign-off with ``--release``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 35
     - top
     - 68f7c72
     - sign-off with ``--release``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 36
     - lane G4
     - 2084e83
     - sign-off, FAIL (gate simulation)
     - n/m
     - n/m
     - n/m
     - 0
     - n/m
     - n/m
   * - 37
     - projection G4
     - 2084e83
     - sign-off, FAIL (bench)
     - n/m
     - n/m
     - n/m
     - 0
     - n/m
     - n/m
   * - 38
     - lane G4
     - 362b67b
     - sign-off, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 39
     - projection G4
     - 362b67b
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 40
     - top G4
     - 362b67b
     - sign-off, PASS
     - +70.3
     - 0
     - +14.4
     - 0
     - 0
     - 2,257
   * - 41
     - top G4
     - b73c32a
     - sign-off, PASS
     - +23.8
     - 0
     - +14.4
     - 0
     - 0
     - 2,294
   * - 42
     - lane
     - 9213e66
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 43
     - projection
     - 9213e66
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 44
     - top
     - 9213e66
     - sign-off with ``--record``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 45
     - lane 1.1
     - 9213e66
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 46
     - top 1.1
     - 9213e66
     - sign-off with ``--record``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 47
     - lane G4
     - 9213e66
     - sign-off with ``--record``, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 48
     - projection G4
     - 9213e66
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 49
     - top G4
     - 9213e66
     - sign-off with ``--record``, PASS
     - +23.8
     - 0
     - +14.4
     - 0
     - 0
     - 2,294
   * - 50
     - top G4
     - c813a1a
     - sign-off with ``--record``, OPEN (die goal)
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 51
     - lane
     - aabbf11
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 52
     - projection
     - aabbf11
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 53
     - top
     - aabbf11
     - sign-off with ``--record``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 54
     - lane 1.1
     - aabbf11
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 55
     - top 1.1
     - aabbf11
     - sign-off with ``--record``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 56
     - lane G4
     - aabbf11
     - sign-off with ``--record``, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 57
     - projection G4
     - aabbf11
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 58
     - top G4
     - aabbf11
     - sign-off with ``--record``, OPEN (die goal)
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 59
     - lane G4
     - a591742
     - release, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 60
     - projection G4
     - a591742
     - release, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 61
     - top G4
     - a591742
     - release, FAIL (die goal)
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 62
     - lane
     - 06020be
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 63
     - projection
     - 06020be
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 64
     - top
     - 06020be
     - sign-off with ``--record``, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 65
     - lane 1.1
     - 06020be
     - sign-off with ``--record``, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 66
     - top 1.1
     - 06020be
     - sign-off with ``--record``, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 67
     - lane G4
     - 06020be
     - sign-off with ``--record``, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 68
     - projection G4
     - 06020be
     - sign-off with ``--record``, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 69
     - top G4
     - 06020be
     - sign-off with ``--record``, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 70
     - lane G4
     - 06020be
     - release, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 71
     - projection G4
     - 06020be
     - release, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 72
     - top G4
     - 06020be
     - release, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 73
     - lane 2.1
     - d8e69f0
     - sign-off, FAIL (rtl, goals, record)
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 74
     - lane 2.1
     - d8e69f0
     - sign-off ``rtl`` and ``frozen`` only, PASS
     - n/m
     - n/m
     - n/m
     - 0
     - n/m
     - 5,411
   * - 75
     - lane 2.1
     - d8e69f0
     - sign-off, PASS
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 76
     - lane G4
     - 06020be
     - sign-off, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 77
     - projection G4
     - 06020be
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 78
     - top 2.1
     - 06020be
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 79
     - top G4
     - 06020be
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 80
     - lane
     - 859716a
     - sign-off, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 81
     - projection
     - 859716a
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 82
     - top
     - 859716a
     - sign-off, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 83
     - lane 1.1
     - 859716a
     - sign-off, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 84
     - top 1.1
     - 859716a
     - sign-off, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 85
     - lane G4
     - 859716a
     - sign-off, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 86
     - projection G4
     - 859716a
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 87
     - top G4
     - 859716a
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 88
     - lane 2.1
     - 859716a
     - sign-off, PASS
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 89
     - top 2.1
     - 859716a
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 90
     - lane 2.1
     - 859716a
     - release, PASS
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 91
     - top 2.1
     - 859716a
     - release, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 92
     - lane 3.0
     - 752ec16
     - sign-off, FAIL (electrical, record)
     - +23.9
     - 0
     - +15.1
     - 0
     - 0
     - 5,540
   * - 93
     - projection 3.0
     - 752ec16
     - sign-off, FAIL (equiv, rtl, gatesim, electrical, goals)
     - +32.8
     - 0
     - +16.1
     - 0
     - 0
     - 4,593
   * - 94
     - lane 3.0
     - fd4ead3
     - sign-off, PASS
     - +34.8
     - 0
     - +15.3
     - 0
     - 0
     - 5,418
   * - 95
     - projection 3.0
     - fd4ead3
     - sign-off, PASS
     - +30.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,347
   * - 96
     - top 3.0
     - fd4ead3
     - sign-off, PASS
     - +68.5
     - 0
     - +14.6
     - 0
     - 0
     - 2,193
   * - 97
     - top 3.0
     - 1a88243
     - sign-off ``slack`` only, PARTIAL
     - +68.5
     - n/m
     - +14.6
     - 0
     - n/m
     - n/m
   * - 98
     - lane
     - 1a88243
     - sign-off, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 99
     - projection
     - 1a88243
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 100
     - top
     - 1a88243
     - sign-off, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 101
     - lane 1.1
     - 1a88243
     - sign-off, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 102
     - top 1.1
     - 1a88243
     - sign-off, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 103
     - lane G4
     - 1a88243
     - sign-off, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 104
     - projection G4
     - 1a88243
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 105
     - top G4
     - 1a88243
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 106
     - lane 2.1
     - 1a88243
     - sign-off, PASS
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 107
     - top 2.1
     - 1a88243
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 108
     - lane 3.0
     - 1a88243
     - sign-off, PASS
     - +34.8
     - 0
     - +15.3
     - 0
     - 0
     - 5,418
   * - 109
     - projection 3.0
     - 1a88243
     - sign-off, PASS
     - +30.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,347
   * - 110
     - top 3.0
     - 1a88243
     - sign-off, PASS
     - +68.5
     - 0
     - +14.6
     - 0
     - 0
     - 2,193
   * - 111
     - lane 3.0
     - 92037d1
     - sign-off, PASS
     - +34.8
     - 0
     - +15.3
     - 0
     - 0
     - 5,418
   * - 112
     - projection 3.0
     - 92037d1
     - sign-off, PASS
     - +30.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,347
   * - 113
     - top 3.0
     - a06cd92
     - sign-off, PASS
     - +66.7
     - 0
     - +13.8
     - 0
     - 0
     - 2,244
   * - 114
     - projection 2.0
     - 92037d1
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 115
     - lane 2.1
     - 92037d1
     - sign-off, PASS
     - +35.5
     - 0
     - +14.4
     - 0
     - 0
     - 5,411
   * - 116
     - top 2.1
     - 92037d1
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162
   * - 117
     - lane
     - 92037d1
     - sign-off, PASS
     - +27.2
     - 0
     - +14.7
     - 0
     - 0
     - 4,351
   * - 118
     - projection
     - 92037d1
     - sign-off, PASS
     - +23.9
     - 0
     - +15.4
     - 0
     - 0
     - 4,369
   * - 119
     - top
     - 92037d1
     - sign-off, PASS
     - +52.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 120
     - lane 1.1
     - 92037d1
     - sign-off, PASS
     - +27.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,356
   * - 121
     - top 1.1
     - 92037d1
     - sign-off, PASS
     - +51.6
     - 0
     - +15.5
     - 0
     - 0
     - 1,871
   * - 122
     - lane 2.0
     - 92037d1
     - sign-off, PASS
     - +35.7
     - 0
     - +15.2
     - 0
     - 0
     - 5,411
   * - 123
     - top 2.0
     - 92037d1
     - sign-off, PASS
     - +67.1
     - 0
     - +14.0
     - 0
     - 0
     - 2,162

Run 8 adds a select gate ahead of lane 0's scan inputs on each chain, so
that the partitions take the top's chain only with scan_en high. Setup fell
from +25.9 to +19.2 ps at the slow corner, still met. Equivalence and the RTL
check passed at the top in an ``--only equiv,rtl`` run, and the project's scan
shift check passed every chain of the top with its partitions. Cell area was
not measured for this run (n/m). The power and IR run alone read 1.82% drop
on VDD and 1.79% on VSS, with the partitions' powers from their last whole
runs. None of this is a sign-off.

Runs 9 to 12 are whole sign-off runs with ``--record`` on every level,
rebuilt from the committed files at commit e1ea627; each level passed.

Runs 13 to 16 are on the layouts of commit 0fb2263: the lane with its
fed-through pins aligned (commit ccce71d) and the top with the reset
registered in each column (RTL of commit 852cc87) and its port buffers kept.
Runs 17 to 19 are the whole runs of ``make signoff`` from a clean checkout
of commit 778dbb4, which rebuilt those layouts byte for byte in the routed
DEF, and runs 20 to 22 the release runs at commit 40a50ed in the same
checkout.

Runs 23 and 24 are the first whole sign-off runs of release 1.1 in the
working build: the lane after the bypass ECO and the top after the station
ECO with that lane in its four places, both on the routed 1.0 databases.
Runs 25 to 29 are the whole runs of ``make signoff`` from a clean checkout of
commit ac7d34a with an empty build folder, which rebuilt the 1.0 databases,
ran the ECO stages and signed off both releases in 175 minutes; their
figures equal those of runs 17 to 19, 23 and 24. Run 30 is the release run of
``cfr_lane_1_1`` at commit 71bf7f2 in the same checkout. Its ``lock``
check, like that of runs 17 to 22 and 25 to 29, read n/a: the reference
copy of the locked limits that it compares with was not beside the clean
checkout. With that copy put beside it, runs 31 and 32 are the release runs
of ``cfr_lane_1_1`` and then ``cfr_top_1_1`` at commit 68f7c72 in the same
checkout and build, and both compared the lock and passed it (30 and 31
checks passed, in 17 and 45 minutes). The working-build runs 23 and 24 had
compared it too. Runs 33 to 35 then repeated the 1.0 release runs in the
same checkout and build (``cfr_lane``, ``cfr_projection``, ``cfr_top``),
with ``lock`` compared: each read SIGNOFF PASS (29, 29 and 30 checks
passed) with the figures of runs 17 to 22, so 1.0 stays signed off and
releasable from the checkout of release 1.1.

Runs 36 to 40 are the first whole sign-off runs of the derivative G4, in the
working build on the layouts of commit 362b67b (the lane's and the
projection partition's were unchanged from commit 2084e83). Runs 36 and 37
failed gate simulation and the bench because the derivative's copy of the
sources was rebuilt with its bench patch while they ran, so part of each ran
the 1.x cases; their reports were overwritten by runs 38 and 39, which read
SIGNOFF PASS on the same layouts. Run 40, the top, read SIGNOFF PASS with
``levels`` reading runs 38 and 39. Run 41 is the top's second pass, at commit
b73c32a, with the credit return's and the credit counter's input gates held
to their registers' regions; it read SIGNOFF PASS, and its setup margin fell
from +70.3 to +23.8 ps on ``rst_n`` into the east reset register.

Runs 42 to 49 are the whole runs of ``make signoff`` from a clean checkout
of commit 9213e66 with an empty build folder, with ``SIGNOFF_CORES=7`` and
``--record``: it rebuilt the 1.0 databases, ran the 1.1 ECO stages and built
the derivative, then signed off release 1.x (runs 42 to 46: ``cfr_lane``,
``cfr_projection``, ``cfr_top``, ``cfr_lane_1_1``, ``cfr_top_1_1``) and the
derivative (runs 47 to 49: ``cfr_lane_g4``, ``cfr_projection_g4``,
``cfr_top_g4``) in two streams side by side. Each read SIGNOFF PASS, with
the reference copy of the locked limits beside the checkout, so ``lock`` was
compared in every run. Their records left ``runs/signoff.csv`` byte for byte
as committed: the figures equal those of runs 25 to 29 for release 1.x and
of runs 38, 39 and 41 for the derivative.

Run 50 is the whole sign-off run of the derivative's closed top in the
working build, at commit c813a1a, with ``levels`` reading runs 38 and 39.
Every check passed but ``goals``: the locked die bound then in force,
72,100.0 um2 (the frozen area rounded down), was below the frozen outline's
72,100.04 um2 and was on the pending list, so the run reads SIGNOFF OPEN. The
locked limits now bound the die at 72,100.1 um2. Its ``--record`` changed the top's setup, hold,
power, cell area and wire length in ``runs/signoff.csv``. An earlier whole
run on the layout of commit fea0a54 (the ECO without ``scan_en`` held) read
SIGNOFF OPEN on the same item alone, at +62.3 ps; run 50 replaced its
folder and record.

Runs 51 to 58 are the whole runs of ``make signoff`` from a clean checkout
of commit aabbf11 with an empty build folder, ``SIGNOFF_CORES=7`` and
``--record``, with the reference copy of the locked limits beside it, so
``lock`` was compared in every run. Release 1.x (runs 51 to 55) and the
derivative's lane and projection partition (56, 57) read SIGNOFF PASS; the
derivative's top (58) read SIGNOFF OPEN on its die goal alone, and the make
failed on it, as it must since commit c806742. Their records left
``runs/signoff.csv`` byte for byte as committed, so runs 51 to 57 equal runs
42 to 48 and run 58 equals run 50 in every recorded figure.

Runs 59 to 61 are the release runs of the derivative in the same checkout
and build, at commit a591742 (documents and the handoff rules added since
aabbf11). ``cfr_lane_g4`` and ``cfr_projection_g4`` read SIGNOFF PASS with
29 checks each, ``record`` comparing 19 figures. ``cfr_top_g4`` passed 29
checks, ``record`` among them, and read SIGNOFF FAIL on ``goals`` alone, as
the release bars allow no open item.

Runs 62 to 69 are the whole runs of ``make signoff`` from a clean checkout
of commit 06020be (release 2.0: the locked die goal at its corrected bound
of 72,100.1 um2, the pending list empty) with an empty build folder,
``SIGNOFF_CORES=7`` and ``--record``, with the reference copy of the locked
limits beside it. All eight read SIGNOFF PASS with ``lock`` compared, every
own check and bad input behaved as it must, and the make ended with exit 0
after 126 minutes. The records left ``runs/signoff.csv`` byte for byte as
committed, so runs 62 to 68 equal runs 51 to 57 and run 69 equals run 58 in
every recorded figure. Runs 70 to 72 are the release runs of
``cfr_lane_g4``, ``cfr_projection_g4`` and then ``cfr_top_g4`` in the same
checkout and build at the same commit: SIGNOFF PASS with 29, 29 and 30
checks passed, ``lock`` and ``record`` (19 of 19) in each, ``levels`` in
the top's (2 of 2, reading runs 70 and 71) and not applicable in the
partitions', which hold no hardened block, and the top's die goal met.

Runs 73 to 78 are release 2.1's first sign-off runs in the working build,
on the lane ECO of ``pulse_select/eco_lane.tcl`` as committed in d3f13db,
on the 2.0 lane of commit 06020be, with the RTL patch of commit d8e69f0.
Runs 73 and 74 came before that commit, with the script as the run record
gives it at each step. Run 73 read SIGNOFF FAIL on ``rtl`` (the odd arming copies were
not paired), ``goals`` (82 nets rerouted against the first estimate of 79)
and ``record`` (no row yet). Run 74 read ``rtl`` and ``frozen`` alone on
the ECO with the new registers' output nets named after the RTL's. Runs 75
to 79 are whole runs with ``--record``: ``cfr_lane_2_1``, ``cfr_lane_g4``,
``cfr_projection_g4``, ``cfr_top_2_1`` and ``cfr_top_g4``, each SIGNOFF
PASS, the 2.1 top's ``levels`` reading runs 75 and 77. Runs 76, 77 and 79
left the derivative's rows of ``runs/signoff.csv`` unchanged.

Runs 80 to 89 are the whole runs of ``make signoff`` from a clean checkout
of commit 859716a (release 2.1) with an empty build folder,
``SIGNOFF_CORES=7`` and ``--record``, with the reference copy of the locked
limits beside it. All ten configurations read SIGNOFF PASS with ``lock``
compared, every own check and bad input behaved as it must, and the make
ended with exit 0 after 134 minutes. The records left ``runs/signoff.csv``
byte for byte as committed. Runs 90 and 91 are the release runs of
``cfr_lane_2_1`` and then ``cfr_top_2_1`` in the same checkout and build at
the same commit, with ``lock``, ``frozen`` and goals (lane), ``levels``
(top, reading runs 90 and 86) and ``record``.

Runs 92 to 97 are release 3.0's first sign-off runs in the working build.
Runs 92 and 93 came before the SRAM clock gates' hook took its committed form
(commit 752ec16 holds the RTL, the first hook gave a gate of one drive
strength, and its leaf search could take a gated branch): the lane failed
``electrical`` on the gates' slew and ``record`` (no row yet), the
projection partition ``equiv``, ``rtl`` and ``gatesim`` on a matrix SRAM
clocked behind another gate, ``electrical``, and ``goals``, which found no
power figure. Runs 94 to 96 are whole runs with ``--record`` on the layouts
built at commit 752ec16 and run at fd4ead3, each SIGNOFF PASS, the top's
``levels`` reading runs 94 and 95 and its goals 3 of 3. A mistaken ``make -n
signoff-runs``, which runs every line that calls make, then started the
three streams of runs in the working build and emptied run 96's folder
before it was stopped; its log keeps the verdict and figures. Run 97 wrote
the top's timing files again from the same layout (``slack`` alone) for the
flat timing job.

Runs 98 to 110 are the whole runs of ``make signoff`` from a clean checkout
of commit 1a88243 with an empty build folder, ``SIGNOFF_CORES=5`` and
``--record``, in three streams: releases 1.0 and 1.1 (runs 98 to 102),
releases 2.0 and 2.1 (runs 103 to 107) and release 3.0 (runs 108 to 110).
All thirteen configurations read SIGNOFF PASS with ``lock`` compared, the
3.0 top's ``levels`` reading runs 108 and 109 and its goals 3 of 3, and the
records left ``runs/signoff.csv`` byte for byte as committed: the ten
configurations of releases 1.0 to 2.1 keep their figures, and runs 108 to
110 repeat runs 94 to 96. One own check failed, so the make ended with exit 2 after 194 minutes: the
3.0 checks then ran in the 3.0 stream as soon as its runs ended, and the
top's own power share's bad input built on release 2.1's runs found no 2.1
top report yet. Every other check and bad input of every release behaved as
it must. Run again in
the same checkout once run 107 had written it, that bad input failed on its
2.30 mW, as it must. Commit 32cfb58 moves the 3.0 checks back after every
stream.

Runs 111 to 123 ran in the working build with ``SIGNOFF_CORES=5`` and
``--record``, in three or four streams, after the reset mend of release 3.0.
Every level was built again from the committed sources: the 3.0 top from the
RTL of commit a06cd92, and every other level from the unchanged inputs of
commit 92037d1, the 3.0 partitions among them. All thirteen configurations
read SIGNOFF PASS with ``lock`` compared. The 3.0 top (run 113) takes new
figures. The other twelve left their rows of ``runs/signoff.csv`` byte for
byte, so the rebuilt layouts give the figures that the earlier runs
recorded, and the 2.1 lane's ``frozen`` and goals checks passed again (run 115). These
runs were started one by one, not by ``make signoff``, and the own checks of
releases 1.0 to 2.1 other than the SLVT share were not run again.

Records: ``partition_routing.rst`` (runs 1 to 4), ``top_routing.rst``
(runs 5 to 7), ``signoff_runs.rst`` (runs 9 to 12), ``closure.rst`` (runs 13
to 22), ``eco_1_1.rst`` (runs 23 to 35), ``g4_first_pass.rst`` (runs 36 to 49),
``g4_closure.rst`` (runs 50 to 72), ``pulse_select_eco.rst`` (runs 73 to 91),
``power_recovery.rst`` (runs 92 on).
