// Fault that the memory-test check plants in one register-file macro.
package macro_fault_pkg;

  typedef enum {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    COUPLING_INVERT,                             // a transition of the aggressor inverts the victim
    COUPLING_FORCE,                              // a rising aggressor forces the victim to 0
    ADDRESS_ALIAS                                // a second address reaches the faulty row
  } fault_kind_e;

  // Aggressor at fault_row, victim at fault_row + 1, both at fault_bit
  fault_kind_e fault_kind = NO_FAULT;
  string       fault_target = "";                // instance path of the faulty macro model
  int          fault_row = 0;
  int          fault_bit = 0;
  int          fault_alias = 0;                  // address that also reaches fault_row
  int          fault_activations = 0;            // times the fault has acted

endpackage
