set supply_pins {
  {VDD {^VDD$ ^VDD!$}}
  {VSS {^VSS$ ^VSS!$}}
}
