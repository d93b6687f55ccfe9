Table update
============

The table update of releases 1.0 to 4.1 drove the linearization tables away from the levels that cancel. This
record gives the analysis that found it, the update that replaced it and the model runs that support each. The
Python models are in runs/table_update (README.txt there lists them).

The earlier update
------------------

Releases 1.0 to 4.1 added inc = -d_k(h) * e_k(g) * 2^(15 - table_step) to the one entry a_k(h) of the paired
sample, d the dither bit as +1 or -1. The dither moves the address: a set bit adds 1/8 of a first-stage LSB to the
residue, three codes of the phase difference in the stand-in. An entry's mean update therefore has the self term
P(a = A) * E[d | a = A] times its error, up to a positive factor, and E[d | a = A] has opposite signs on the two
sides of the centre. These terms sum to E[d] = 0 over the entries, so the eigenvalues of the mean update sum to
zero and some modes grow, for either sign of the weight and for every injection point.
``mean_dynamics.py`` computes the mean-update matrix and its eigenvalues, and ``run_study.py`` ran every injection
point, sign and step from three start perturbations (``report_table.txt``). The same argument holds for any weight
of zero mean, so no update weighted by the dither bit alone converges.

With the stand-in of the modulator interface (dither inside the first-stage loop, the residue including it),
``update_rules.py dither 3`` gives the rms table error over the visited entries, weighted by visits, with the
offset common to the four tables removed, at reads every 40,000 clk_mod cycles:

::

    dither A=3.0 curve=0.0 table_step=8 cycles=240000 read every 40000: 94 270 514 1243 3237 7725

The update
----------

An entry's level reaches the error of its own sample and of the two after it through the noise-transfer copy, with
the weights 1, -2 and 1. The update now correlates the error with that regressor: the entry of sample m' = 4(g-1)+k
gets eps * 2^(13 - table_step) with eps = e(m') - 2 e(m'+1) + e(m'+2), rounded to nearest, ties to even, at
table_step 14 and 15, issued at the same edge as before from the previous group's delay-line word (specification,
Adaptation). This is the stochastic gradient of the error power, so every visited entry has a self term of the sign
that reduces its error. The input signal enters eps only through its second difference, which the oversampling
makes small, and through any dependence of the addresses on the input, which the dither removes. The dither bit is
no longer a factor of the increment, and delay line 1 no longer stores it.

``update_rules.py`` runs the specification's integer back end (32-bit entries, even groups from G0, an update from
group g seen by lookups of groups g + 11 and later) from the perturbed start L* + 0.1 L* + (2k - 3) * 30 on entries
104 to 152 of table k. The error is taken against the conditional-mean table of the run, which equals L* within
rounding when the stand-in's VCO is linear (curve 0):

.. list-table::
   :header-rows: 1

   * - Input amplitude (first-stage LSB)
     - VCO curve
     - table_step
     - Table error at 0, 40k, 80k, 120k, 160k and 200k cycles
   * - 0
     - 0
     - 8
     - 94, 26, 10, 6, 4, 4
   * - 1.5
     - 0
     - 8
     - 94, 26, 10, 6, 4, 4
   * - 3
     - 0
     - 8
     - 94, 26, 10, 7, 5, 4
   * - 6
     - 0
     - 8
     - 94, 27, 11, 7, 6, 6
   * - 3
     - 2 (a = 128 + round(24 err + 6 err^2))
     - 8
     - 110, 31, 12, 7, 4, 4
   * - 3
     - 0
     - 6
     - 94, 8, 7, 9, 7, 7
   * - 3
     - 0
     - 4
     - 94, 16, 15, 16, 15, 15

At table_step 8 the error halves in about 15,000 cycles (``update_rules.py gradient 3 40000 5000``: 94, 76, 63, 54,
46, 39, 34, 30 at reads every 5,000 cycles). Larger steps converge faster to a higher floor, set by the update
noise.

Design review and the two candidates that followed
--------------------------------------------------

The design review of the first form (design review, Table update of releases 1.4 to 4.2) found that the offset
common to the four tables, invisible to the second difference, walks under the update noise until a level wraps
(A1), and falls steadily under the floor of >>> 2 at table_step 14 and 15 (A2). ``model_runs.sh`` runs the review's
model (``adaptation_model.c``) on these and the other cases that the specification quotes; its output is
``model_runs.txt``. Rule 0 is the first form, rule 6 takes each slot's sum out of its four increments (lane k gives
up (S + k) >>> 2), and rule 7 is the update as specified, with the rounding:

::

    common offset, rule 0, table_step 15, cancelling start, A = 1 (groups, offset): [ 1 0.003 ] [ 1000000 -0.103 ] [ 2000000 -0.187 ] [ 3000000 -0.278 ] [ 4000000 -0.382 ]
    common offset, rule 6, table_step 4, cancelling start, A = 1 (groups, offset): [ 1 0.003 ] ... [ 4000000 0.003 ]
    common offset, rule 7, table_step 15, cancelling start, A = 1 (groups, offset): [ 1 0.003 ] [ 1000000 -0.012 ] [ 2000000 -0.005 ] [ 3000000 -0.006 ] [ 4000000 -0.019 ]
    table_step 4 RULE=7: common offset after 4000000 groups, seeds 1 to 4: [-46.63 -22.88 -19.    39.31]; rms drift reaches 31467 levels after about 6.5 h at 80 MHz
    table_step 8 RULE=7: common offset after 4000000 groups, seeds 1 to 4: [-2.73 -1.21 -0.36  2.07]; rms drift reaches 31467 levels after about 1770.9 h at 80 MHz
    table_step 10 RULE=7: common offset after 4000000 groups, seeds 1 to 4: [-0.7  -0.28 -0.1   0.52]; rms drift reaches 31467 levels after about 28620.7 h at 80 MHz

Rule 6 holds the common offset exactly and was built (commit 603852a, with a host access dropping the whole slot),
but in the release runs of that commit the locked testbench failed at 11.11 ns in its reset_transfer test: "444
reference candidates still open; the bench cannot tell the implementation's timing apart" (limit 400). With the
slot's sum taken out, the four increments of a slot that a host access may take are nonzero whenever any lane's
error difference is, so the bench's candidates for the host slot no longer merge. The same bench passed with rule 7
on every build. Rule 6 was also costly: release 1.4's synthesis grew from 27,708 to 32,108 cells and the low-power
build's power from 78.02 to 82.59 mW, against the 78.9 mW goal. Rule 7 fixes A2. A1 stays open, with the drift
times above, and the specification tells the host to take the common offset out for adaptation longer than that.

Other findings from the same model (design review A5 and A6):

::

    both adaptations, rule 7, A = 1 (groups, gain, table error): [ 1 16384 3.57 ] [ 1000000 14530 5.80 ] [ 2000000 12782 6.71 ] [ 3000000 10827 9.81 ] [ 4000000 8898 15.58 ]
    gain adaptation alone, A = 1 (groups, gain, in-band): [ 1 16384 0.00 ] [ 1000000 15095 3.14 ] [ 2000000 14802 4.65 ] [ 3000000 14550 5.45 ] [ 4000000 14505 5.82 ]

The last two lines are open findings: table and gain adaptation drift together when both run, and the gain update
alone settles about 11% from the cancelling gain. Both concern the gain update, which this change leaves as it is.

What was not modelled: a VCO with a time-varying gain and inputs outside the families above. The RTL runs of the
update are in the verification plan (Errata cases).
