.. Written by scripts/flat_timing/instance_tables.py from the reports of make flat-timing. Do not edit.

The tables below come from make flat-timing on the second outline's build of commit 239d34d. The verdict lines of the two corners were::

    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed

All figures are in ns. ``least`` is the group's early bound and ``early`` its smallest early delay.
``setup`` and ``hold`` are the worst flat slacks through the group's pins.

.. table:: ``u_lookup0``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.892      0.422       1.44        1.288      5.103      0.14        4.445       0.396      PASS
   header   out  5.000   0.0    4.466      0.202       5.249       0.929      4.516      0.089       6.036       0.307      PASS
   control  in   6.200   0.0    5.629      0.86        4.17        1.202      2.306      0.295       8.232       0.376      PASS
   result   out  6.400   -0.5   3.061      0.591       5.509       2.413      1.139      0.165       8.926       0.855      PASS
   bus      in   5.600   -0.2   1.121      0.439       7.776       1.594      0.459      0.156       9.815       0.555      PASS
   bus      out  5.600   0.0    1.94       0.783       8.278       0.971      0.702      0.267       10.024      0.3        PASS
   test     in   7.200   0.0    6.966      0.933       0.474       1.859      5.6        0.309       4.134       0.712      PASS
   scan     in   6.600   0.0    5.711      0.442       3.781       1.0        5.025      0.144       5.422       0.291      PASS
   scan     out  5.900   0.0    1.7        0.854       7.254       1.882      0.733      0.398       9.658       0.612      PASS
   reset    in   6.200   -      2.913      2.033       7.461       2.2        1.131      0.74        9.661       0.78       PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup1``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.705      0.153       1.701       1.058      5.001      0.015       4.593       0.283      PASS
   header   out  5.000   0.0    4.748      0.484       4.949       1.201      4.644      0.217       5.899       0.431      PASS
   control  in   6.200   0.0    5.151      0.502       4.755       0.76       2.027      0.169       8.586       0.21       PASS
   result   out  6.400   -0.5   2.801      0.175       5.736       1.629      1.018      0.041       9.03        0.594      PASS
   bus      in   5.600   -0.2   0.868      -0.071      8.278       0.971      0.328      -0.056      10.024      0.3        PASS
   bus      out  5.600   0.0    1.915      1.043       8.289       1.217      0.714      0.411       10.006      0.437      PASS
   test     in   7.200   0.0    6.454      0.582       1.071       1.202      5.305      0.188       4.471       0.414      PASS
   scan     in   6.600   0.0    2.306      0.581       7.254       1.882      0.852      0.086       9.658       0.612      PASS
   scan     out  5.900   0.0    1.57       0.77        7.712       1.845      0.689      0.308       9.798       0.639      PASS
   reset    in   6.200   -      2.661      1.817       7.675       1.913      0.983      0.634       9.809       0.606      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup2``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.516      -0.009      1.795       0.776      4.946      -0.035      4.651       0.19       PASS
   header   out  5.000   0.0    4.76       0.55        5.0         1.201      4.635      0.23        5.929       0.422      PASS
   control  in   6.200   0.0    2.922      0.301       5.347       0.694      1.169      0.113       8.896       0.197      PASS
   result   out  6.400   -0.5   3.458      0.736       5.392       2.48       1.274      0.214       8.941       0.896      PASS
   bus      in   5.600   -0.2   1.003      0.032       8.289       1.217      0.414      0.015       10.006      0.437      PASS
   bus      out  5.600   0.0    2.335      1.417       7.858       1.582      0.803      0.473       9.913       0.496      PASS
   test     in   7.200   0.0    6.574      0.652       0.821       1.509      5.479      0.24        4.239       0.578      PASS
   scan     in   6.600   0.0    1.883      0.595       7.712       1.845      0.713      0.158       9.798       0.639      PASS
   scan     out  5.900   0.0    2.356      1.311       6.722       2.531      1.014      0.482       9.503       0.81       PASS
   reset    in   6.200   -      2.522      1.607       7.787       1.764      0.954      0.555       9.824       0.576      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup3``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.772      0.219       1.326       1.056      4.976      -0.009      4.476       0.228      PASS
   header   out  5.000   0.0    4.716      0.463       5.075       1.114      4.673      0.252       5.899       0.441      PASS
   control  in   6.200   0.0    3.497      0.735       4.789       1.111      1.429      0.188       8.615       0.259      PASS
   result   out  6.400   -0.5   4.043      0.94        4.859       2.371      1.49       0.403       8.676       0.944      PASS
   bus      in   5.600   -0.2   1.408      0.42        7.858       1.582      0.492      0.088       9.913       0.496      PASS
   bus      out  5.600   0.0    1.291      0.096       8.61        0.242      0.625      0.108       9.987       0.121      PASS
   test     in   7.200   0.0    7.113      0.884       0.212       2.053      5.729      0.266       3.954       0.816      PASS
   scan     in   6.600   0.0    2.705      1.095       6.722       2.531      0.935      0.23        9.503       0.81       PASS
   scan     out  5.900   0.0    4.468      0.286       4.98        0.708      4.571      0.195       5.908       0.281      PASS
   reset    in   6.200   -      3.135      2.167       7.24        2.303      1.144      0.726       9.646       0.741      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
