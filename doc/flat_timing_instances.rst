.. Written by scripts/flat_timing/instance_tables.py from the reports of make flat-timing. Do not edit.

The tables below come from make flat-timing on the sixth route (partition fourth route, top after its ECO, build of commit 37892ce). The verdict lines of the two corners were::

    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed

All figures are in ns. ``least`` is the group's early bound and ``early`` its smallest early delay.
``setup`` and ``hold`` are the worst flat slacks through the group's pins.

.. table:: ``u_lookup0``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.794      0.28        1.527       0.96       5.114      0.093       4.377       0.341      PASS
   header   out  5.000   0.0    4.653      0.425       5.415       0.825      4.603      0.196       6.064       0.29       PASS
   control  in   6.200   0.0    5.266      0.937       4.76        1.716      2.238      0.359       8.289       0.775      PASS
   result   out  6.400   -0.5   3.928      0.777       4.735       1.74       1.714      0.299       8.355       0.676      PASS
   bus      in   5.600   -0.2   0.929      0.18        8.404       0.979      0.378      0.049       9.944       0.348      PASS
   bus      out  5.600   0.0    1.823      0.613       8.524       0.733      0.752      0.228       10.006      0.228      PASS
   test     in   7.200   0.0    6.157      0.734       1.458       1.658      5.39       0.309       4.298       0.644      PASS
   scan     in   6.600   0.0    5.609      0.299       3.872       0.841      5.021      0.1         5.371       0.253      PASS
   scan     out  5.900   0.0    1.889      0.428       7.267       1.33       0.914      0.16        9.405       0.493      PASS
   reset    in   6.200   -      2.44       1.299       7.741       1.929      1.234      0.521       9.425       0.941      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup1``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.706      0.124       1.708       0.894      5.06       0.008       4.471       0.263      PASS
   header   out  5.000   0.0    4.646      0.456       5.389       0.868      4.617      0.228       6.035       0.326      PASS
   control  in   6.200   0.0    5.401      0.527       4.649       0.862      2.196      0.188       8.456       0.303      PASS
   result   out  6.400   -0.5   2.684      -0.022      6.146       1.387      1.206      0.015       8.921       0.513      PASS
   bus      in   5.600   -0.2   1.005      -0.02       8.524       0.733      0.39       -0.047      10.006      0.228      PASS
   bus      out  5.600   0.0    1.562      0.745       8.778       0.853      0.659      0.323       10.095      0.317      PASS
   test     in   7.200   0.0    5.599      0.15        2.191       0.868      5.031      0.02        4.696       0.273      PASS
   scan     in   6.600   0.0    1.976      0.742       7.267       1.33       0.886      0.203       9.405       0.493      PASS
   scan     out  5.900   0.0    1.495      0.591       7.743       1.504      0.706      0.278       9.643       0.608      PASS
   reset    in   6.200   -      1.986      1.14        8.271       1.429      0.89       0.437       9.814       0.587      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup2``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.458      -0.107      1.894       0.558      4.967      -0.078      4.538       0.162      PASS
   header   out  5.000   0.0    4.923      0.721       5.108       1.113      4.723      0.328       5.928       0.418      PASS
   control  in   6.200   0.0    2.973      0.33        6.194       0.612      1.166      0.099       9.039       0.239      PASS
   result   out  6.400   -0.5   4.224      1.097       4.68        2.661      1.736      0.478       8.421       1.019      PASS
   bus      in   5.600   -0.2   0.948      -0.094      8.778       0.853      0.394      -0.051      10.095      0.317      PASS
   bus      out  5.600   0.0    2.112      1.255       8.215       1.353      0.812      0.45        9.937       0.44       PASS
   test     in   7.200   0.0    6.047      0.528       1.557       1.432      5.297      0.241       4.343       0.6        PASS
   scan     in   6.600   0.0    1.872      0.72        7.743       1.504      0.838      0.227       9.643       0.608      PASS
   scan     out  5.900   0.0    2.384      1.068       6.916       1.941      1.137      0.382       9.333       0.702      PASS
   reset    in   6.200   -      1.811      0.986       8.463       1.153      0.794      0.38        9.924       0.445      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======

.. table:: ``u_lookup3``

   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   group    dir  budget  least  slow used  slow early  slow setup  slow hold  fast used  fast early  fast setup  fast hold  status
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
   header   in   7.000   -0.2   5.764      0.207       1.842       0.878      5.023      -0.018      4.583       0.22       PASS
   header   out  5.000   0.0    4.588      0.392       5.461       0.802      4.655      0.263       6.0         0.357      PASS
   control  in   6.200   0.0    3.535      0.679       5.607       1.142      1.466      0.155       8.668       0.309      PASS
   result   out  6.400   -0.5   5.055      0.747       3.869       2.283      2.147      0.531       8.019       1.086      PASS
   bus      in   5.600   -0.2   1.49       0.424       8.215       1.353      0.539      0.085       9.937       0.44       PASS
   bus      out  5.600   0.0    1.372      0.125       8.536       0.232      0.671      0.114       9.933       0.101      PASS
   test     in   7.200   0.0    6.897      0.835       0.913       2.083      5.674      0.297       3.968       0.937      PASS
   scan     in   6.600   0.0    2.576      1.23        6.916       1.941      1.059      0.331       9.333       0.702      PASS
   scan     out  5.900   0.0    4.523      0.357       5.016       0.895      4.615      0.249       5.805       0.418      PASS
   reset    in   6.200   -      2.567      1.639       7.738       1.859      1.092      0.615       9.623       0.724      PASS
   =======  ===  ======  =====  =========  ==========  ==========  =========  =========  ==========  ==========  =========  ======
