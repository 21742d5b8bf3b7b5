"""AES-128 against the known answers of FIPS 197."""

import unittest

import aes


class KnownAnswers(unittest.TestCase):
    def test_appendix_b_cipher_example(self):
        # FIPS 197, Appendix B, Cipher Example
        key = 0x2B7E151628AED2A6ABF7158809CF4F3C
        self.assertEqual(aes.encrypt(key, 0x3243F6A8885A308D313198A2E0370734),
                         0x3925841D02DC09FBDC118597196A0B32)

    def test_appendix_a1_last_round_key(self):
        # FIPS 197, Appendix A.1, Expansion of a 128-bit Cipher Key (w[40] to w[43])
        key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
        self.assertEqual(bytes(aes.expand_key(key)[10]).hex(), "d014f9a8c9ee2589e13f0cc8b6630ca6")

    def test_appendix_c1_aes128(self):
        # FIPS 197, Appendix C.1, AES-128 (Nk=4, Nr=10)
        key = 0x000102030405060708090A0B0C0D0E0F
        self.assertEqual(aes.encrypt(key, 0x00112233445566778899AABBCCDDEEFF),
                         0x69C4E0D86A7B0430D8CDB78070B4C55A)

    def test_sbox_entries(self):
        # FIPS 197, section 5.1.1, Figure 7
        self.assertEqual((aes.SBOX[0x00], aes.SBOX[0x53], aes.SBOX[0xFF]), (0x63, 0xED, 0x16))


if __name__ == "__main__":
    unittest.main()
