#!/usr/bin/perl
use strict;
use warnings;

my ($rtl, $out) = @ARGV;
die "usage: mutants.pl RTL_DIR OUT_DIR\n" unless defined $out;

sub source {
  my ($file) = @_;
  open(my $in, '<', "$rtl/$file") or die "cannot read $rtl/$file\n";
  local $/;
  return <$in>;
}

sub mutant {
  my ($name, $text) = @_;
  open(my $fh, '>', "$out/$name") or die "cannot write $out/$name\n";
  print $fh $text;
  close($fh);
  print "mutant $name\n";
}

# Each change must match exactly once, or the RTL has moved under the proof
sub change {
  my ($text, $from, $to, $what) = @_;
  my $count = () = $text =~ /$from/g;
  die "$what: $count matches, expected 1\n" unless $count == 1;
  $text =~ s/$from/$to/;
  return $text;
}

my $aligner = change(source('capture_aligner.sv'), qr/module capture_aligner\b/,
                     'module capture_aligner_mutant', 'aligner module name');

# end_select reloaded in every cycle
mutant('end_select.sv',
       change($aligner, qr/if \(meas_start\) begin(?=\s*for \(int k = 0; k < COMBS; k\+\+\) begin\s*end_select)/,
              "if (1'b1) begin", 'end_select load'));

# bit 1 of last_frame[15] stuck at 1 in the distance subtraction
mutant('last_frame.sv',
       change($aligner, qr/\{1'b0, last_frame\[k\]\} - \{1'b0, frame_number\}/,
              "{1'b0, last_frame[k] | ((k == 15) ? 12'd2 : 12'd0)} - {1'b0, frame_number}",
              'last_frame subtraction'));
