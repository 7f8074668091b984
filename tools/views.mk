# The layout tool's extraction refuses a layout with open nets. A trial of the view targets on a layout without
# wires (the placed one, before routing) passes this as VIEWS_EXTRACT_OPTIONS to go on past the opens.
VIEWS_TRIAL_EXTRACT_OPTIONS := -allow_connection_faults
