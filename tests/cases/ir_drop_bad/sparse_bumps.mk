# Bumps four times too far apart, which leaves one VDD and one VSS bump on the top
IR_BUMP_PITCH = 200
