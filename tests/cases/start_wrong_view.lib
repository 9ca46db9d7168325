/* A tile view that is not release 1.2's: the start check must refuse a start whose top read it. */
library (pau_tile) {
  time_unit : "1ns";
}
