.. Written by scripts/flat_timing/instance_tables.py from the reports of make flat-timing. Do not edit.

The tables below come from make flat-timing in the release run of commit 884bcf2, from a clean clone (partition fourth route, top sixth route after its ECO, parasitics from make views). The verdict lines of the two corners were::

    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed

All figures are in ns. ``least`` is the group's early bound and ``early`` its smallest early delay.
``setup`` and ``hold`` are the worst flat slacks through the group's pins.

.. table:: ``u_lookup0``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.892      0.319       1.361       1.037      5.079      0.082       4.432       0.313      PASS
   header   out  5.000   0.0    4.673      0.443       5.369       0.856      4.591      0.183       6.085       0.274      PASS
   control  in   6.200   0.0    5.44       0.954       4.517       1.804      2.152      0.353       8.402       0.723      PASS
   result   out  6.400   -0.5   4.217      0.903       4.365       1.829      1.593      0.267       8.508       0.637      PASS
   bus      in   5.600   -0.2   0.967      0.198       8.374       0.995      0.363      0.042       9.956       0.344      PASS
   bus      out  5.600   0.0    1.808      0.594       8.444       0.725      0.762      0.241       10.007      0.237      PASS
   test     in   7.200   0.0    6.266      0.79        1.159       1.77       5.342      0.289       4.418       0.599      PASS
   scan     in   6.600   0.0    5.689      0.34        3.708       0.935      4.993      0.088       5.436       0.22       PASS
   scan     out  5.900   0.0    2.017      0.462       6.997       1.438      0.844      0.148       9.526       0.451      PASS
   reset    in   6.200   -      2.552      1.336       7.591       2.037      1.165      0.507       9.511       0.874      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup1``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.795      0.149       1.561       0.934      5.03       0.008       4.516       0.256      PASS
   header   out  5.000   0.0    4.661      0.474       5.344       0.902      4.604      0.212       6.059       0.307      PASS
   control  in   6.200   0.0    5.586      0.519       4.438       0.878      2.132      0.195       8.531       0.298      PASS
   result   out  6.400   -0.5   2.897      0.06        5.875       1.459      1.113      -0.004      9.038       0.482      PASS
   bus      in   5.600   -0.2   1.031      -0.028      8.444       0.725      0.385      -0.041      10.007      0.237      PASS
   bus      out  5.600   0.0    1.555      0.739       8.689       0.857      0.661      0.325       10.104      0.316      PASS
   test     in   7.200   0.0    5.653      0.161       1.962       0.908      5.015      0.023       4.783       0.264      PASS
   scan     in   6.600   0.0    2.128      0.796       6.997       1.438      0.82       0.192       9.526       0.451      PASS
   scan     out  5.900   0.0    1.557      0.642       7.554       1.631      0.67       0.252       9.725       0.552      PASS
   reset    in   6.200   -      2.048      1.162       8.177       1.486      0.862      0.432       9.858       0.559      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup2``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.54       -0.088      1.761       0.618      4.94       -0.078      4.583       0.144      PASS
   header   out  5.000   0.0    4.949      0.748       5.053       1.155      4.706      0.309       5.955       0.397      PASS
   control  in   6.200   0.0    3.075      0.309       6.04        0.617      1.133      0.114       9.133       0.234      PASS
   result   out  6.400   -0.5   4.578      1.229       4.275       2.804      1.586      0.421       8.569       0.965      PASS
   bus      in   5.600   -0.2   0.984      -0.093      8.689       0.857      0.381      -0.053      10.104      0.316      PASS
   bus      out  5.600   0.0    2.118      1.262       8.112       1.369      0.818      0.459       9.942       0.445      PASS
   test     in   7.200   0.0    6.134      0.586       1.259       1.534      5.259      0.218       4.47        0.554      PASS
   scan     in   6.600   0.0    2.017      0.793       7.554       1.631      0.772      0.206       9.725       0.552      PASS
   scan     out  5.900   0.0    2.488      1.128       6.658       2.073      1.076      0.365       9.445       0.656      PASS
   reset    in   6.200   -      1.867      1.009       8.377       1.201      0.77       0.373       9.963       0.424      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup3``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.856      0.235       1.7         0.945      5.001      -0.013      4.613       0.209      PASS
   header   out  5.000   0.0    4.602      0.409       5.418       0.833      4.634      0.239       6.032       0.331      PASS
   control  in   6.200   0.0    3.676      0.67        5.41        1.199      1.41       0.166       8.793       0.297      PASS
   result   out  6.400   -0.5   5.475      0.886       3.399       2.427      1.961      0.452       8.226       1.009      PASS
   bus      in   5.600   -0.2   1.54       0.439       8.112       1.369      0.531      0.088       9.942       0.445      PASS
   bus      out  5.600   0.0    1.37       0.109       8.499       0.209      0.661      0.117       9.957       0.1        PASS
   test     in   7.200   0.0    7.03       0.902       0.566       2.233      5.619      0.281       4.126       0.866      PASS
   scan     in   6.600   0.0    2.753      1.311       6.658       2.073      0.99       0.318       9.445       0.656      PASS
   scan     out  5.900   0.0    4.534      0.371       4.918       0.946      4.594      0.227       5.863       0.383      PASS
   reset    in   6.200   -      2.666      1.697       7.608       1.947      1.054      0.601       9.676       0.691      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
