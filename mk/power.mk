# Power-virus activity, power by group and supply pad currents, current density
