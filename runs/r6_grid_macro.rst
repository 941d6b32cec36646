Register file grids
===================

The whole sign-off of the second layout failed the static drop on both rails, at 4.07% on VDD and 4.75% on VSS against 2.4%. The worst points were the four register files of probe pipeline 1 in the south-east corner (x 287 to 321 um, y 18 um). At 138 mW, 118 mW of it in the twelve macros, about 13 mV of the 33 mV on VSS lay inside the macro grid, between the macros' M4 rails and the M8 straps. Each macro had two M5 pairs, M6 pairs every 5.4 um and one M7 pair, so the whole macro current went up through one M7 strap a net, which carried 1.8 mA near its lowest M8 crossing.

The macro grid now has four M5 pairs at 2.09 um, M6 pairs at 2.7 um and two M7 pairs at 4.18 um (1.5 um apart), each M7 strap joined to every M8 strap it crosses. The core grid is unchanged.

The attempt was judged with the sign-off's own drop analysis (OpenROAD's ``analyze_power_grid`` with the kit's layer resistances and the bump source points) run alone on the placed DEF with a rebuilt grid, once with the instance power of the failed run and once with the power of the new macro accounting (partition window, 73.1 mW on the placed cells). A pair of runs takes half a minute, against about 20 minutes for ``--only power,ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old macro grid
     - New macro grid
   * - Drop VDD / VSS at 132 mW
     - 4.08% / 4.71%
     - 2.67% / 2.64%
   * - Drop VDD / VSS at 73.1 mW
     - 1.73% / 1.95%
     - 1.27% / 1.39%
   * - Share of tracks on M5, M6, M7
     - 9.7%, 7.9%, 8.3%
     - 11.5%, 10.5%, 9.9%

The track shares count each strap as its width plus 3.5 routing pitches over the die area. The first row reproduces the failed sign-off (4.07% and 4.75%) within 0.05%, so the stand-alone analysis reads the same as the check. Wider M5 straps in the macro grid (0.216 um at 4.18 um) gave 2.55% and 2.48% at 132 mW, but took M5 to 12.7% of its tracks, over the 12% allowed on M5 to M7, and were not kept.
